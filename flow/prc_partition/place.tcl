# prc_partition placement: scan stitching, then timing-driven placement and repair at the slow corner

source flow/prc_partition/setup.tcl
read_stage pdn

# Spare cells
# They are fixed before the first placement. A grid radius of 19 um gives 32 groups, and every row site lies
# within 25 um of every kind, along x plus along y.
place_spare_groups 19 "" 25

read_constraints
price_power

set density 0.65

# First placement, for the chain order
global_placement -skip_io -density $density
puts "scan chain lengths: [stitch_scan_chains 4 scan_in scan_out BUFx2_ASAP7_75t_L]"

# Placement with timing
global_placement -timing_driven -density $density
estimate_parasitics -placement

# Port buffers
# Each switching port gets a buffer of its own. The clock is left to the tree, and scan_en and test_mode, which
# are constant here, to the repair below.
buffer_ports -inputs -outputs

# scan_en reaches every flop, so it gets a buffer tree like any other high-fanout net.
set_max_fanout 24 [current_design]
repair_design
detailed_placement

repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

report_stage place
save_stage place
