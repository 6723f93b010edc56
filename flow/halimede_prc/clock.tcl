# halimede_prc clock tree: clk_bb trunk from the south-west pin into the spine, an H-tree to the four
# partitions' clock pins, and register trees under its four leaves

source flow/halimede_prc/setup.tcl
read_stage place
read_partition_views
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine and partition clock pins as the floorplan left them
set spine_bottom 1e9
set spine_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin] / double($dbu))}]
  set spine_top [expr {max($spine_top, [$box yMax] / double($dbu))}]
}
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set centre_x [expr {[[$block getDieArea] xMax] / double($dbu) / 2}]

proc clock_pin_x {partition} {
  set box [[[[ord::get_db_block] findInst $partition] findITerm clk_bb] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set west_x [clock_pin_x u_part0]
set east_x [clock_pin_x u_part1]

# Trunk and H-tree rule
# Double width and spacing on M4-M7. Over u_part2 only M7 is open, so the first stretch of the trunk is on M7.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}

# Buffers of the trunk and the H-tree
# Each buffer is placed by hand, left for detailed placement to legalize, and drives a new net with the trunk rule.
set clock_buffer BUFx24_ASAP7_75t_L
proc add_clock_buffer {name x y input} {
  global clock_buffer
  set block [ord::get_db_block]
  place_inst -name $name -cell $clock_buffer -location [list $x $y]
  set inst [$block findInst $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  assign_ndr -ndr clock_trunk -net ${name}_out
  return $output
}

set root [[$block findBTerm clk_bb] getNet]
assign_ndr -ndr clock_trunk -net [$root getName]
set sinks [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]

set pin_x [expr {[lindex [[[$block findBTerm clk_bb] getBBox] xMin] 0] / double($dbu)}]
set trunk_north [add_clock_buffer clock_trunk_north $pin_x [expr {$spine_bottom + 2.0}] $root]
set trunk_middle [add_clock_buffer clock_trunk_middle [expr {($pin_x + $centre_x) / 2}] $spine_centre $trunk_north]
set tree_root [add_clock_buffer clock_root $centre_x $spine_centre $trunk_middle]
set west_arm [add_clock_buffer clock_arm_west $west_x $spine_centre $tree_root]
set east_arm [add_clock_buffer clock_arm_east $east_x $spine_centre $tree_root]
set leaves [dict create]
foreach {leaf arm x y} [list \
    north_west $west_arm $west_x [expr {$spine_top - 8.0}] \
    south_west $west_arm $west_x [expr {$spine_bottom + 8.0}] \
    north_east $east_arm $east_x [expr {$spine_top - 8.0}] \
    south_east $east_arm $east_x [expr {$spine_bottom + 8.0}]] {
  dict set leaves $leaf [add_clock_buffer clock_leaf_$leaf $x $y $arm]
}
global_connect
detailed_placement

# Sinks to the leaves
# Every clk_bb sink moves to the leaf of its quadrant: the partition whose pin edge the leaf faces, and the top's
# registers, gates and SRAMs on that side of the spine's centre lines.
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "prc_partition"} {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set side [expr {$y > $spine_centre * $dbu ? "north" : "south"}]_[expr {$x < $centre_x * $dbu ? "west" : "east"}]
  $iterm disconnect
  $iterm connect [dict get $leaves $side]
}

# Register trees
# Trees are built under the leaves, the other two clocks and every clock gate's output. Listing the nets keeps
# the tree builder off the trunk and the H-tree.
set tree_nets [lmap net [dict values $leaves] { $net getName }]
foreach port {clk_fb tck} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 30
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, which the constraints give only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clock clk_bb > $results/reports/clock.latency.txt
report_clock_skew -clock clk_bb > $results/reports/clock.skew.txt
report_checks -path_delay min -corner fast -group_path_count 20 > $results/reports/clock.hold_before_repair.txt

# Hold after the tree
repair_timing -hold
detailed_placement
check_placement
estimate_parasitics -placement

report_stage clock
save_stage clock
