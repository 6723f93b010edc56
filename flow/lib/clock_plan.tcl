# Clock stage helpers: gate sizes, the shift order by leaf, and the tree's buffers and levels
# The partition's clock stage uses these. The top's clock stage has its own walk, which also takes the gate
# copies of its leaves in turn (release 1.2).

# Gates that the tree builder sized above gate_cell go back to it.
proc size_gates_back {gate_cell} {
  set gate_master [[ord::get_db] findMaster $gate_cell]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && [$master getWidth] > [$gate_master getWidth]} {
      $inst swapMaster $gate_master
      incr resized
    }
  }
  return $resized
}

# Shift order by leaf: the flops of one ungated last-level net together, and within it each gate copy's
# flops in turn, nearest first. It stands in for the walk of the scan library (scan_walk_by_clock).
proc scan_leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      return [[[$pin getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

proc nearest_group {groups from} {
  lassign $from from_x from_y
  set best ""
  set best_distance 1e18
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set distance [expr {abs($sum_x / $count - $from_x) + abs($sum_y / $count - $from_y)}]
    if {$distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

proc scan_walk_by_leaf {flops from} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[scan_leaf_net $inst] getName] $inst
  }
  set ordered {}
  while {[dict size $leaves]} {
    set leaf [nearest_group $leaves $from]
    set clusters [dict create]
    foreach inst [dict get $leaves $leaf] {
      dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
    }
    dict unset leaves $leaf
    while {[dict size $clusters]} {
      set cluster [nearest_group $clusters $from]
      set members [dict get $clusters $cluster]
      dict unset clusters $cluster
      while {[llength $members]} {
        lassign $from from_x from_y
        set nearest 0
        set nearest_distance 1e18
        set index 0
        foreach inst $members {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
          if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
          }
          incr index
        }
        set inst [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        lappend ordered $inst
        set from [$inst getLocation]
      }
    }
  }
  return $ordered
}

# Clock buffers and levels of a clock: {buffers levels} counted from the port through buffers, inverters and
# gates
proc clock_tree_levels {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set frontier [list [list $net 0]]
  set buffers 0
  set deepest 0
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net level
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|(CK)?INV|ICG)} $master]} continue
      if {[$pin getMTerm] ne [[$inst getMaster] findMTerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]} continue
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] eq "NULL"} continue
      if {![string match ICG* $master]} {
        incr buffers
      }
      set deepest [expr {max($deepest, $level + 1)}]
      lappend frontier [list [$output getNet] [expr {$level + 1}]]
    }
  }
  return [list $buffers $deepest]
}
