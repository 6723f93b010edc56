# halimede_prc routing: global route judged for overflow and slack, then detailed route on M2-M7, fill and extraction

source flow/halimede_prc/setup.tcl
read_stage clock
read_partition_views
set ::clock_tree_built 1
read_constraints
free_test_ports
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Isolation clamps, as at placement
set partition_outputs [get_pins -of_objects [get_cells {u_part0 u_part1 u_part2 u_part3}] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $partition_outputs]
set_dont_touch [get_cells -hierarchical *u_clamp*]
set_dont_touch [get_cells -hierarchical *u_bypass*]

# Global routing
# Overflow stops the stage here, with the congestion report, before any time goes into detailed routing.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
if {[catch {global_route -congestion_report_file $results/reports/route.congestion.rpt} message]} {
  error "global route left overflow ($message): see $results/reports/route.congestion.rpt"
}
estimate_parasitics -global_routing
read_sdc_at_arrivals

# Repair on the global routes
# Timing only. A repair_design here put 21,690 buffers on nets that met their limits, for margins that no limit
# asks for, and the incremental route then overflowed.
# SLVT is freed from here on for the setup margin, which the ECO stage takes on extracted wires. Hold is
# mended only where it misses on the global routes, and its margin for extraction is kept at the ECO stage
# too. A margin of 5 ps here padded 2,392 ends that met hold (runs/halimede_prc_hold_classes.rst).
unset_dont_use *_SL
set dont_use [lsearch -all -inline -not -exact $dont_use *_SL]
set_dont_use $dont_use
repair_timing -setup -repair_tns 100
free_delay_cells
repair_timing -hold -hold_missed_only
bar_delay_cells

# Hold buffers load the nets they hang on, and on the RTL with the registered MBIST compare they took the ZF
# complex multiplier from -15.0 to -67.3 ps, so setup is repaired once more after them.
repair_timing -setup -repair_tns 100
puts "port buffers added again: [add_port_buffers]"
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# That setup repair and the new routes can take an end back under zero hold (-0.19 ps on one corner-turn flop
# in the first layout with spare cells), so hold is mended once more where it misses.
if {[worst_slack -min] < 0} {
  free_delay_cells
  repair_timing -hold -hold_missed_only
  bar_delay_cells
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Slack at global route
# Detailed routing starts only within 6% of the period of closing setup, and with hold met. Within that window
# the misses are a few paths in the ZF engine that sizing in the ECO stage can reach; a wider miss goes back
# to the RTL or the floorplan instead. Release 1.2's tree left -38.8 ps (5.5%) there, which the ECO stage
# closed to +18.3 ps with its 18 ps margin.
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  > $results/reports/route.global_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  > $results/reports/route.global_fast.txt
puts "ports without a buffer: [llength [unbuffered_ports]]"
# ROUTE_GATE_PCT widens the window for a run that is to be judged after its ECO stage anyway; the run record
# then says so.
set gate_pct [expr {[info exists ::env(ROUTE_GATE_PCT)] ? $::env(ROUTE_GATE_PCT) : 6}]
set setup_floor [expr {-0.01 * $gate_pct * 709}]
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
puts [format "global route: setup WNS %.1f ps, hold WNS %.1f ps" $setup_worst $hold_worst]
write_db $results/global_route.odb
if {$setup_worst < $setup_floor || $hold_worst < 0} {
  error [format "timing at global route is not near closure (setup %.1f ps, floor %.1f ps; hold %.1f ps)" \
    $setup_worst $setup_floor $hold_worst]
}

# Detailed routing
# Signals stay on M2-M7, with M1 for pin access only. M8 and M9 carry the mesh alone.
detailed_route -output_drc $results/reports/route.drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# Fill
filler_placement $fillers
global_connect
check_placement

save_stage route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
report_stage route
