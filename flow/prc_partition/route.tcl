# prc_partition routing on M2-M6, with a timing repair between global and detailed routing

source flow/prc_partition/setup.tcl
read_stage clock
set ::clock_tree_built 1
read_constraints
price_power
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Global routing
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $results/reports/route.congestion.rpt
estimate_parasitics -global_routing
# The port budgets' reference register is picked again on the global routes (see eco.tcl).
read_sdc $sdc
set_propagated_clock [all_clocks]

# Setup is repaired here only where it misses. The ECO stage keeps the margin on extracted wires, and a repair
# at +1.1 ps of slack on the first layout with spare cells resized 12,759 cells and added 1,150 buffers (0.5%
# more area) for slack that no limit asks for.
if {[worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
}

free_delay_cells
repair_timing -hold -hold_missed_only
bar_delay_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed routing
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
