# prc_partition ECO round on the routed database: repair of the last setup and hold misses, then routing of the
# nets that the repair touched

source flow/prc_partition/setup.tcl
read_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The routing stage's own extraction is read back, because extracting here would drop the router's patches.
foreach corner {slow fast} {
  read_spef -corner $corner $results/route.spef
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they
# are read. They are read again on the extracted wires, as sign-off reads them. Read on the estimates that came
# before, they took another register, and a trial with the SRAM clock gates read +4.1 ps of hold here against
# -7.7 ps at sign-off on the vector inputs (trial p10, runs/prc_partition_release_1_3.rst).
read_sdc $sdc
set_propagated_clock [all_clocks]

# Margins on extracted wires
# The margin for the difference between this stage's timing and sign-off's is kept here alone, on extracted
# wires. At release 1.2 sign-off read the partition's setup 4.8 ps above this stage (+18.3 against +13.5 ps)
# and hold 1.1 ps below it (+4.3 against +5.4 ps); the goals ask +18 ps of setup at sign-off and no negative
# hold slack.
set eco_setup_margin 15.0
set eco_hold_margin 4.0

# A database that keeps both margins goes on as it is.
set setup_slack [worst_slack_at slow max]
set hold_slack [worst_slack_at fast min]
puts [format "routed: slow setup WNS %.1f ps, fast hold WNS %.1f ps" $setup_slack $hold_slack]
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin} {
  puts "no violations: the routed database is kept"
  save_stage eco
  report_stage eco
  exit
}

# Cells and net pins as routed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair
# SLVT is barred from the earlier repairs to keep synthesis in charge of its share, which stays far under the
# specification's 28%. Here it is freed, so that the few cells of the failing paths can swap to it.
set dont_use [lsearch -all -inline -not -exact $dont_use *_SL]
unset_dont_use *_SL
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
free_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
bar_delay_cells

# Legalizing
# Cells that the repair left alone are locked, so only new and resized cells move.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# Nets to route again
# A net is routed again when a pin was added or removed, or when one of its cells moved or changed size.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental
detailed_route -output_drc $results/reports/eco.drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer

# Fill
filler_placement $fillers
global_connect
check_placement

save_stage eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco
