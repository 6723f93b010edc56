# halimede_prc shift-mode ECO: repair on the routed and extracted design under the shift mode's constraints
#
# Every other stage times the design in func mode, with test_mode at 0. In shift mode the reset synchronizers'
# bypass gates pass the raw resets into the reset logic, so paths from rst_bb_n, rst_fb_n and trst_n that func
# mode never sees reach the registers and ports there. One of them, trst_n through the TAP's reset tree into
# tdo, took 1.19 ns of the 1 ns that the shift period and tdo's output delay leave (shift mode's sign-off
# report on the layout of runs/halimede_prc_clock_tree_stock.rst). This stage repairs what fails in shift mode,
# and the func ECO stage follows it.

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
