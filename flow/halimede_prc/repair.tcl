# halimede_prc repair rounds shared by the ECO stages

# Incremental edit: the command EDIT changes the routed design, then only the touched nets are routed again.
# The router's report goes to REPORT.
proc incremental_edit {edit report} {
  global min_layer max_layer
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

  # Cells as routed are locked, so that legalizing moves only what the edit adds or resizes.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  uplevel #0 $edit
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

  detailed_route -output_drc $report -bottom_routing_layer $min_layer -top_routing_layer $max_layer
}

# Incremental repair: setup repair with SETUP_ARGS, hold repair to HOLD_MARGIN unless it is empty, and port
# buffers for any port that lost its own
proc repair_round {setup_args hold_margin} {
  repair_timing -setup -repair_tns 100 {*}$setup_args
  if {$hold_margin ne ""} {
    repair_timing -hold -hold_margin $hold_margin
  }
  puts "port buffers added again: [add_port_buffers]"
}

proc incremental_repair {setup_args hold_margin report} {
  incremental_edit [list repair_round $setup_args $hold_margin] $report
}
