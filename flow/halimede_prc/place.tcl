# halimede_prc placement: timing-driven placement and repair at both corners

source flow/halimede_prc/setup.tcl

# The placer times the partitions by their views, so placement without them would leave the 384-bit paths
# into and out of every partition untimed.
foreach corner {slow fast} {
  if {![file exists $partition_views/prc_partition_$corner.lib]} {
    error "no $corner timing view of prc_partition in $partition_views"
  }
}

read_stage pdn

# Spare cells
# They are fixed before the first placement, in the spine's rows and clear of the clamps' regions (returns_0 to
# returns_3). A grid radius of 22 um, with the groups that fill the holes round the SRAMs and the clamp bands,
# gives 78 groups, and every row site lies within 25 um of every kind, along x plus along y.
place_spare_groups 22 {^returns_} 25

read_partition_views
read_constraints
free_test_ports

# Isolation clamps
# Every partition output must drive its own clamp and nothing else, with no buffer between, so repair leaves
# these nets and the clamp gates alone.
set partition_outputs [get_pins -of_objects [get_cells {u_part0 u_part1 u_part2 u_part3}] -filter "direction == output"]
set_dont_touch [get_nets -of_objects $partition_outputs]
set_dont_touch [get_cells -hierarchical *u_clamp*]

# The spine's rows are about 40% full, so a density of 0.55 keeps the logic near its pins and leaves room for
# the wires of the 384-bit buses.
set density 0.55

# First placement, for the chain order
global_placement -skip_io -density $density

# Scan segments
# Chain c runs from scan_in[c] into chain c mod 4 of partition c div 4, then from its clamp through a top
# segment to scan_out[c]. The clk_fb flops of the feedback front end sit inside their segments, with a
# lockup latch on each side of them.
lassign [stitch_scan_segments {u_part0 u_part1 u_part2 u_part3} clk_bb scan_in scan_out {_sync\.stage1} \
  DLLx1_ASAP7_75t_L BUFx4_ASAP7_75t_L] segments lockups buffers
puts "scan segments: [join $segments {, }]; lockup latches: $lockups; port buffers: $buffers"

# Port buffers, once the scan ports have their final loads
puts "port buffers: [add_port_buffers]"

# Reset synchronizer bypass
# The test-mode AND cell of each reset synchronizer stays as instantiated from here on, so that case analysis on
# test_mode keeps cutting the reset pin's path into the logic. Its pin side has its port buffer by now.
set_dont_touch [get_cells -hierarchical *u_bypass*]

# Placement with timing
global_placement -timing_driven -density $density
estimate_parasitics -placement

# scan_en reaches every flop, so it gets a buffer tree like any other high-fanout net.
set_max_fanout 24 [current_design]
repair_design_with_test_mode
detailed_placement

repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

report_stage place
save_stage place
