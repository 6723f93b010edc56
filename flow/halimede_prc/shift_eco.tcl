# halimede_prc shift-mode ECO: repair on the routed and extracted design under the shift mode's constraints
#
# Every other stage times the design in func mode, with test_mode at 0. In shift mode the reset synchronizers'
# bypass gates pass the raw resets into the reset logic, so paths from rst_bb_n, rst_fb_n and trst_n that func
# mode never sees reach the registers and ports there. One of them, trst_n through the TAP's reset tree into
# tdo, took 1.19 ns of the 1 ns that the shift period and tdo's output delay leave (shift mode's sign-off
# report on the layout of runs/halimede_prc_clock_tree_stock.rst). This stage gives tdo's reset gate a driver of
# its own and repairs what still fails in shift mode, and the func ECO stage follows it.

source flow/halimede_prc/setup.tcl
source flow/halimede_prc/repair.tcl
set sdc constraints/halimede_prc/shift.sdc
read_stage route
read_partition_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set partition_outputs [get_pins -of_objects [get_cells {u_part0 u_part1 u_part2 u_part3}] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $partition_outputs]
set_dont_touch [get_cells -hierarchical *u_clamp*]
set_dont_touch [get_cells -hierarchical *u_bypass*]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  > $results/reports/shift_eco.before_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  > $results/reports/shift_eco.before_fast.txt
set before [list [worst_slack -max] [worst_slack -min]]

# tdo's reset gate
# The gate that clears tdo sits beside the TAP's reset mux, but func-mode repair hung it on a leaf of the tree
# that carries tck_rst_n to the TAP's registers, 70 um away and back, and trst_n reached tdo in 1.04 ns of the
# 1 ns in shift mode. The gate gets its own driver on the mux's output net.
set tdo_path [lindex [find_timing_paths -path_delay max -to [get_ports tdo] -group_path_count 1] 0]
set tdo_pins [lmap point [get_property $tdo_path points] {get_property $point pin}]
set root_index -1
set gate_index -1
for {set index 0} {$index < [llength $tdo_pins] - 1} {incr index} {
  set pin [lindex $tdo_pins $index]
  if {[string match *u_reset_sync.u_bypass/Y [get_full_name $pin]]} {
    set root_index [expr {$index + 2}]
  }
  if {$root_index >= 0 && $index > $root_index && [get_property $pin direction] eq "output"} {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set gate_index $index
    }
  }
}
if {$root_index < 0 || $gate_index < 0} {
  error "no path from the TAP's reset mux into tdo's gate"
}
set root_net [get_nets -of_objects [lindex $tdo_pins $root_index]]
set gate_pin [lindex $tdo_pins [expr {$gate_index - 1}]]
set leaf_net [get_nets -of_objects $gate_pin]
set inversions 0
for {set index [expr {$root_index + 1}]} {$index < $gate_index - 1} {incr index} {
  set pin [lindex $tdo_pins $index]
  if {[get_property $pin direction] eq "output" && [get_property [get_cells -of_objects $pin] is_inverter]} {
    incr inversions
  }
}
set driver_cell [expr {$inversions % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
puts "tdo gate [get_full_name $gate_pin] moves from [get_full_name $leaf_net] to a $driver_cell on\
  [get_full_name $root_net]"
set tdo_edit [list apply {{root_net gate_pin leaf_net driver_cell} {
  set block [ord::get_db_block]
  make_instance tdo_reset_driver [lindex [get_lib_cells */$driver_cell] 0]
  make_net tdo_reset
  connect_pin $root_net tdo_reset_driver/A
  connect_pin tdo_reset tdo_reset_driver/Y
  disconnect_pin $leaf_net $gate_pin
  connect_pin tdo_reset $gate_pin
  set driver [$block findInst tdo_reset_driver]
  $driver setLocation {*}[[[$block findITerm $gate_pin] getInst] getLocation]
  $driver setPlacementStatus PLACED
}} [get_full_name $root_net] [get_full_name $gate_pin] [get_full_name $leaf_net] $driver_cell]
incremental_edit $tdo_edit $results/reports/shift_eco.tdo.drc.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -scenes slow -path_delay max -to [get_ports tdo] -fields {fanout cap slew} \
  > $results/reports/shift_eco.tdo_slow.txt

# The repair may change only the fan-in cones of the ends that fail in shift mode. Given the whole design, it
# spent the shift period's slack elsewhere: 1,249 buffers for one failing end, among them chains of 14 on the CSI
# SRAMs' read data, which took func setup to -204 ps.
# Ends count as failing below the setup goal of every mode plus the difference between this stage and sign-off.
# On the top of release 1.3 the worst of them, trst_n through the TAP's reset tree into tdo, read +23.4 ps here
# and +14.7 ps at sign-off, against the top's goal of +20 ps, when only ends below 0 were repaired.
set shift_setup_margin 30.0
set failing {}
foreach path_end [find_timing_paths -path_delay max -slack_max $shift_setup_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
  lappend failing [get_property $path_end endpoint]
}
puts "ends failing in shift mode: [llength $failing]"
if {[llength $failing]} {
  # The fan-in of a port holds the top instance too, which has no name.
  set cone_cells [lmap cell [get_fanin -to $failing -flat -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    set cell
  }]
  set cone_nets [get_nets -of_objects [get_pins -of_objects $cone_cells]]
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch $cone_cells
  unset_dont_touch $cone_nets
  set_dont_touch [get_nets -of_objects $partition_outputs]
  set_dont_touch [get_cells -hierarchical *u_clamp*]
  set_dont_touch [get_cells -hierarchical *u_bypass*]
  puts "cells free for repair: [llength $cone_cells]"
  incremental_repair [list -setup_margin $shift_setup_margin] {} $results/reports/shift_eco.drc.rpt
  # The marks are kept in the database, so all but the usual ones are lifted again for the func ECO stage.
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  set_dont_touch [get_nets -of_objects $partition_outputs]
  set_dont_touch [get_cells -hierarchical *u_clamp*]
  set_dont_touch [get_cells -hierarchical *u_bypass*]
}

filler_placement $fillers
global_connect
check_placement
save_stage shift_eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "shift ECO: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  [lindex $before 0] [worst_slack -max] [lindex $before 1] [worst_slack -min]]
report_stage shift_eco
