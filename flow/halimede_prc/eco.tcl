# halimede_prc ECO: setup and hold repair on the routed and extracted design, with only the touched nets routed again

source flow/halimede_prc/setup.tcl
source flow/halimede_prc/repair.tcl
read_stage shift_eco
read_partition_views
set ::clock_tree_built 1
read_constraints
free_test_ports
set_propagated_clock [all_clocks]

set partition_outputs [get_pins -of_objects [get_cells {u_part0 u_part1 u_part2 u_part3}] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $partition_outputs]
set_dont_touch [get_cells -hierarchical *u_clamp*]
set_dont_touch [get_cells -hierarchical *u_bypass*]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc_at_arrivals
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 > $results/reports/eco.before_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 > $results/reports/eco.before_fast.txt
set before [list [worst_slack -max] [worst_slack -min]]

# SRAM clock pins
# The clock stage hangs each CSI SRAM on the last-level clk_bb net nearest its clock pin. On the closure layout
# that net ran up to 100 um to the SRAM's pin, and its edge reached the net's registers at 81.6 ps at TT,
# against a limit of 60 ps (sign-off clocks class, runs/halimede_prc_clock_tree_stock.rst). Each SRAM's clock
# pin gets a buffer of its own at the pin, so the net carries one buffer input in place of the SRAM's pin. The
# edit is made here on the routed design, since at the clock stage the same buffers moved the placer's and
# the global router's estimates enough to turn the route stage's gate (-49.7 ps at global route).
proc buffer_sram_clocks {} {
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set iterm [$inst findITerm clk]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
      -buffer_name sram_clock_buffer$index -net_name sram_clock$index
    set buffer ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set buffer [$pin getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "no clock buffer at [$inst getName]"
    }
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts "[$inst getName]: clock through [$buffer getName]"
    incr index
  }
}
incremental_edit buffer_sram_clocks $results/reports/eco_sram_clocks.drc.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Margins on extracted wires
# Sign-off read hold 1.3 ps below this stage at release 1.1 (+3.8 against +5.1 ps), and 2.8 ps below it on a
# trial layout of release 1.2. It read setup 3.7 to 6.7 ps above it, and a margin of 15 ps here gave 19.6 ps
# at sign-off. Hold keeps 4 ps here and setup 18 ps, for the 20 ps of the setup goal. Slew and load keep 3%
# in hand, since a trial layout ended one pin 1.5% over the slew limit. SLVT is free, as at the route stage.
set eco_setup_margin 18
set eco_hold_margin 4
set eco_design_args {-slew_margin 3 -cap_margin 3}
unset_dont_use *_SL
set dont_use [lsearch -all -inline -not -exact $dont_use *_SL]
set_dont_use $dont_use

# The place-and-route tool's own routed repair, where tools/tools.mk names it, repairs and routes in rounds and
# undoes a round that loses; the incremental round above is the portable stand-in.
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
  source $::env(ROUTED_REPAIR_HOOK)
  set added [add_port_buffers]
  puts "port buffers added again: $added"
  if {$added} {
    detailed_placement
  }
  detailed_route -output_drc $results/reports/eco.drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
} else {
  incremental_repair [list -setup_margin $eco_setup_margin] $eco_hold_margin $results/reports/eco.drc.rpt
}

# Fill
filler_placement $fillers
global_connect
check_placement

save_stage eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
puts "ports without a buffer: [llength [unbuffered_ports]]"
puts [format "ECO: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  [lindex $before 0] [worst_slack -max] [lindex $before 1] [worst_slack -min]]
report_stage eco

# Signal nets with more than one pin and no wires
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set summary [open $results/reports/eco.summary.txt a]
puts $summary "unrouted nets [llength $unrouted]"
close $summary
if {[llength $unrouted]} {
  puts "unrouted: [lrange $unrouted 0 19]"
}
