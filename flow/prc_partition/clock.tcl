# prc_partition clock tree: one LVT tree from the south-edge clk_bb pin, then hold and setup repair

source flow/prc_partition/setup.tcl
read_stage place
read_constraints

# The platform's clock wire estimate is 51 ohm/um, far above the M5 that the tree's trunks use.
set_wire_rc -clock -layer M5

# The tree stays in LVT like the flops, and its skew is held to 30 ps so that repair has the rest of the period.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

report_stage clock
report_clock_skew > $results/reports/clock.skew.txt
report_clock_latency > $results/reports/clock.latency.txt
save_stage clock
