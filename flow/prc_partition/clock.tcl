# prc_partition clock tree: one tree from the south-edge clk_bb pin, the shift paths walked again in tree
# order, then repair
# The plan and its reasons are in the specification's section Clock tree (partition) and in
# runs/prc_partition_cause_1_3.rst.

source flow/prc_partition/setup.tcl
source flow/lib/clock_plan.tcl
read_stage place
read_constraints
price_power

# The platform's clock wire estimate is 51 ohm/um, far above the M5 that the tree's trunks use.
set_wire_rc -clock -layer M5

# Gates
# Each gate stays one to an enable, with the builder's tree below it. The top's copies at the leaves, tried
# here, drew 1.54 mW in 510 gates against 0.25 mW in 50 (trial p2, runs/prc_partition_release_1_3.rst).
# The SRAMs stay on the tree that the builder makes, each behind its own gate. Hung after the tree on the net
# of their source registers (the top's plan), all six took one last-level net along the SRAM row and were
# clocked at 312 ps against the registers' 119 ps at the fast corner (trial p1).

# Tree: BUFx4 and BUFx8, with a BUFx12f at the root alone
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -max_skew 30

# The builder sizes the gates for its balance, 27 of release 1.2's 50 to ICGx8DC, over twice the area of ICGx5,
# which drives a gate's tree with an edge well inside the limit.
puts "clock gates sized back to ICGx5: [size_gates_back ICGx5_ASAP7_75t_L]"
detailed_placement

set_propagated_clock [all_clocks]

# Shift paths in tree order: each last-level net's flops together, nearest first
proc scan_walk_by_clock {flops from} {
  scan_walk_by_leaf $flops $from
}
puts "buffers left off the shift paths: [reorder_scan_segments scan_out {^$}]"

# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

lassign [clock_tree_levels clk_bb] tree_buffers tree_levels
puts "clock tree: $tree_buffers buffers, $tree_levels levels to the deepest sink"
report_checks -path_delay min -corner fast -group_path_count 20 > $results/reports/clock.hold_before_repair.txt

# Repair after the tree
# The new shift paths are wires that placement never saw, so they are buffered first, with margins for the
# routed wires. Repair does not size the gates. Hold is mended only where it
# misses, with the delay cells allowed.
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
free_delay_cells
repair_timing -hold -hold_missed_only
bar_delay_cells
detailed_placement
check_placement
estimate_parasitics -placement

report_stage clock
report_clock_skew > $results/reports/clock.skew.txt
report_clock_latency > $results/reports/clock.latency.txt
save_stage clock
