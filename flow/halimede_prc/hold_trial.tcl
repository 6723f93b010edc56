# halimede_prc hold trial: the ECO stage's first round of design and hold repair, without routing
# The state is the ECO stage's own, up to the routed repair (flow/halimede_prc/eco.tcl): the shift-mode ECO
# database, the views, constraints, extraction and the SRAM clock buffers. HOLD_TRIAL_MODE is plain (the repair
# that keeps slack in hand at ends that meet the margin) or missed (-hold_missed_only); reports go to
# HOLD_TRIAL_OUT, and nothing is saved.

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
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 > $::env(HOLD_TRIAL_OUT)/eco.before_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 > $::env(HOLD_TRIAL_OUT)/eco.before_fast.txt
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
incremental_edit buffer_sram_clocks $::env(HOLD_TRIAL_OUT)/eco_sram_clocks.drc.rpt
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


# The routed repair's first round: design repair, then hold
repair_design {*}$eco_design_args
set hold_args [list -hold -hold_margin $eco_hold_margin]
if {$::env(HOLD_TRIAL_MODE) eq "missed"} {
  lappend hold_args -hold_missed_only
} elseif {$::env(HOLD_TRIAL_MODE) ne "plain"} {
  error "HOLD_TRIAL_MODE must be plain or missed"
}
set held [llength [get_cells -quiet hold*]]
repair_timing {*}$hold_args
puts [format "hold trial %s: hold buffers %d before, %d added, hold WNS %.1f ps" $::env(HOLD_TRIAL_MODE) \
  $held [expr {[llength [get_cells -quiet hold*]] - $held}] [worst_slack -min]]
