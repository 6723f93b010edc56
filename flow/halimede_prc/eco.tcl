# halimede_prc ECO: setup and hold repair on the routed and extracted design, with only the touched nets routed again

source flow/halimede_prc/setup.tcl
read_stage route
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

# Pins and places of every signal net, to find the nets that the repair touches
proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
  }]
}

set block [ord::get_db_block]
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# Repair
# Cells as routed are locked, so that legalizing moves only what the repair adds or resizes.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 2
puts "port buffers added again: [add_port_buffers]"
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Touched nets lose their wires
set touched 0
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
global_route -end_incremental
puts "nets routed again: $touched"

detailed_route -output_drc $results/reports/eco.drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# Fill
filler_placement $fillers
global_connect
check_placement

# Port net names
# A port buffer on an output drives a new net, which the port moves to, while the old net inside keeps the
# port's name. A netlist written from the database then gives both nets the port's Verilog name, which shorts
# the buffer's input to its output. Each port's net takes the port's name back, and the net inside takes the
# buffer net's name; no wire or cell changes.
set renamed 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getName] eq [$port getName]} continue
  set inside [$block findNet [$port getName]]
  if {$inside ne "NULL"} {
    $inside rename "[$net getName]_in"
  }
  $net rename [$port getName]
  incr renamed
}
puts "port nets renamed: $renamed"

save_stage eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
puts "ports without a buffer: [llength [unbuffered_ports]]"
puts [format "ECO: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  [lindex $before 0] [worst_slack -max] [lindex $before 1] [worst_slack -min]]
report_stage eco
