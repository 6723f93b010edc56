# Scan insertion by database edits: the router has no scan commands

# Clock port behind a clock pin, walked back through buffers, inverters and clock gates. An odd number of
# inverters gives the name with a leading "!", and anything else on the way gives an empty name.
proc scan_clock {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [expr {$inverted ? "!" : ""}][[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both store the complement of their data (QN only), so
# the function is unchanged and each chain inverts at every stage. Scan data pins stay open until stitching.
# Flops whose clock comes from a port in keep_clocks stay as they are, off the chains.
proc swap_scan_flops {scan_en {keep_clocks {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> drive flavour]} continue
    if {[llength $keep_clocks] && [string trimleft [scan_clock [$inst findITerm CLK]] !] in $keep_clocks} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    # The masters differ in pins, so the cell is made again under its own name.
    set inst_name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# Chains by location, after a first global placement: the flops are cut into equal groups from west to east,
# one group for each chain, and each group is walked in strips of ten rows, alternating direction.
proc stitch_scan_chains {chains scan_in scan_out buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    # Spare flops stay out of the chains (specification, section Spare cells).
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]

  set core [$block getCoreArea]
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_pitch [expr {10 * $site_height}]
  set members [lrepeat $chains {}]
  set count [llength $flops]
  set index 0
  foreach entry $flops {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    set chain [expr {$index * $chains / $count}]
    set row [expr {($y - [$core yMin]) / $row_pitch}]
    set key [expr {$row % 2 ? -$x : $x}]
    lset members $chain [linsert [lindex $members $chain] end [list $row $key $inst]]
    incr index
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered [lsort -integer -index 0 [lsort -real -index 1 [lindex $members $chain]]]
    set previous [$block findNet ${scan_in}\[$chain\]]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan]
      }
      set previous [$output getNet]
    }

    # The RTL ties the scan output low through a port buffer: the buffer now takes the chain's last flop.
    set port_net [$block findNet ${scan_out}\[$chain\]]
    set port_driver [lindex [lmap iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { $iterm getInst } else continue
    }] 0]
    if {$port_driver eq "" || [[$port_driver getMaster] findMTerm A] eq "NULL"} {
      if {$port_driver ne ""} {
        odb::dbInst_destroy $port_driver
      }
      set port_driver [odb::dbInst_create $block [$db findMaster $buffer] scan_out_buffer_$chain]
      [$port_driver findITerm Y] connect $port_net
    }
    set input [$port_driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    lappend lengths [llength $ordered]
  }
  return $lengths
}

# Cut a list into consecutive pieces whose sizes follow the shares
proc split_by_shares {entries shares} {
  set total [llength $entries]
  set sum [tcl::mathop::+ {*}$shares]
  set pieces {}
  set start 0
  set running 0
  foreach share $shares {
    incr running $share
    set end [expr {round(double($total) * $running / $sum)}]
    lappend pieces [lrange $entries $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

# Chains through hardened partitions, after a first global placement. Each partition scan input stays on its
# scan_in port, behind a port buffer. Each partition scan output passes its clamp into a segment of the top's
# flops, which ends at the scan_out port that the clamp drove, through another port buffer. The flops are
# shared out to the partitions by location (north and south rows, then west to east) in proportion to their
# scan outputs, and each partition's share is cut into strips from west to east, one for each output, taken in
# the order of the pins. A strip is walked like a chain of stitch_scan_chains, one clock at a time, with the
# partition's own clock at both ends, so the segment leaves the partition and reaches its port on clk_bb.
proc stitch_scan_segments {partitions clock_pin scan_in scan_out first_stage lockup buffer} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_pitch [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # Partition inputs on their ports
  set buffers 0
  foreach name $partitions {
    set partition [$block findInst $name]
    foreach pin [$partition getITerms] {
      set term [[$pin getMTerm] getName]
      if {![regexp "^$scan_in\\\[\[0-9\]+\\\]\$" $term]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
        error "$name/$term is not joined to a port alone"
      }
      set port [[lindex [$net getBTerms] 0] getName]
      if {![regexp "^$scan_in\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
        error "$name/$term is joined to $port"
      }
      set buffered [odb::dbNet_create $block ${scan_in}_buffered_$index]
      $pin disconnect
      $pin connect $buffered
      add_scan_buffer $buffer ${scan_in}_buffer_$index $net $buffered [scan_port_place $net]
      incr buffers
    }
  }

  # Partition outputs, their clamps and the ports behind them
  set outputs [dict create]
  foreach name $partitions {
    set partition [$block findInst $name]
    set pins {}
    foreach pin [$partition getITerms] {
      set term [[$pin getMTerm] getName]
      if {![regexp "^$scan_out\\\[\[0-9\]+\\\]\$" $term]} continue
      set net [$pin getNet]
      if {$net eq "NULL"} {
        error "$name/$term is open"
      }
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
      }]
      if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        error "$name/$term does not drive one clamp alone"
      }
      set clamp [[lindex $loads 0] getInst]
      set clamp_output [lindex [lmap iterm [$clamp getITerms] {
        if {[$iterm isOutputSignal]} { set iterm } else continue
      }] 0]
      set port_net [$clamp_output getNet]
      if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1 || [llength [$port_net getITerms]] != 1} {
        error "the clamp [$clamp getName] behind $name/$term does not drive a port alone"
      }
      set port [[lindex [$port_net getBTerms] 0] getName]
      if {![regexp "^$scan_out\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
        error "the clamp [$clamp getName] behind $name/$term drives $port"
      }

      # The clamps are dont_touch for repair, and the database refuses to reconnect such a cell.
      set start [odb::dbNet_create $block ${scan_out}_clamped_$index]
      set touch [$clamp isDoNotTouch]
      $clamp setDoNotTouch 0
      $clamp_output disconnect
      $clamp_output connect $start
      $clamp setDoNotTouch $touch
      lappend pins [list [[$pin getBBox] xMin] $start $port_net $port $index]
    }
    set box [$partition getBBox]
    dict set outputs $name [dict create pins [lsort -integer -index 0 $pins] \
      x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}] \
      clock [scan_clock [$partition findITerm $clock_pin]] clock_net [[$partition findITerm $clock_pin] getNet]]
  }

  # Flops and their clocks
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [scan_clock [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "no clock port behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst $clock]
  }

  # Rows of partitions, north first, and their shares of the flops
  set rows [dict create]
  foreach name [lsort -dictionary [dict keys $outputs]] {
    dict lappend rows [dict get $outputs $name y] $name
  }
  set row_keys [lsort -integer -decreasing [dict keys $rows]]
  set row_shares [lmap key $row_keys {
    tcl::mathop::+ {*}[lmap name [dict get $rows $key] { llength [dict get $outputs $name pins] }]
  }]
  set strips [dict create]
  foreach key $row_keys row_flops [split_by_shares [lsort -integer -decreasing -index 1 $flops] $row_shares] {
    set row [lsort -command [list apply {{outputs a b} {
      expr {[dict get $outputs $a x] - [dict get $outputs $b x]}
    }} $outputs] [dict get $rows $key]]
    set shares [lmap name $row { llength [dict get $outputs $name pins] }]
    foreach name $row share [split_by_shares [lsort -integer -index 0 $row_flops] $shares] {
      set pins [dict get $outputs $name pins]
      dict set strips $name [split_by_shares [lsort -integer -index 0 $share] [lrepeat [llength $pins] 1]]
    }
  }

  # Segments
  # A synchronizer's first stage must feed its second stage and nothing else, so it never ends a run of one
  # clock: the last flop of such a run that is not a first stage moves to its end.
  set lengths {}
  set lockups 0
  dict for {name strip_list} $strips {
    set home_clock [dict get $outputs $name clock]
    foreach strip $strip_list entry [dict get $outputs $name pins] {
      lassign $entry pin_x start port_net port index
      set by_clock [dict create]
      foreach flop $strip {
        lassign $flop x y inst clock
        set row [expr {($y - [$core yMin]) / $row_pitch}]
        dict lappend by_clock $clock [list $row [expr {$row % 2 ? -$x : $x}] $inst]
      }
      # Runs of one clock
      # The partition's clock takes both ends of the segment and every other clock sits between two lockup
      # latches, each on the clock of the flop before it. A segment that ended on clk_fb would meet the port
      # from a clk_fb latch, which the constraints time as a crossing, or from a clk_bb latch, which would
      # still be open when clk_fb's tree (about 250 ps ahead in shift) brings the next bit.
      if {![dict exists $by_clock $home_clock]} {
        error "the segment to $port has no $home_clock flop to end on"
      }
      set runs {}
      foreach clock [lsort [dict keys $by_clock]] {
        set run [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $by_clock $clock]]] {
          lindex $entry 2
        }]
        if {$clock eq $home_clock} {
          set home_run $run
        } else {
          lappend runs [list $clock $run]
        }
      }
      set half [expr {[llength $home_run] / 2}]
      if {[llength $runs] && $half > 0} {
        set runs [concat [list [list $home_clock [lrange $home_run 0 $half-1]]] $runs \
          [list [list $home_clock [lrange $home_run $half end]]]]
      } else {
        lappend runs [list $home_clock $home_run]
      }

      set previous $start
      set previous_flop ""
      foreach entry $runs {
        lassign $entry clock run
        set last [llength $run]
        while {$last > 0 && [regexp -- $first_stage [string map {\\ ""} [[lindex $run $last-1] getName]]]} {
          incr last -1
        }
        if {$last == 0} {
          error "every $clock flop of a run in the segment to $port is a synchronizer's first stage"
        }
        set run [concat [lreplace $run $last-1 $last-1] [list [lindex $run $last-1]]]

        if {$previous_flop ne ""} {
          set previous [add_scan_lockup $lockup scan_lockup_$lockups $previous \
            [[$previous_flop findITerm CLK] getNet] [$previous_flop getLocation]]
          incr lockups
        } elseif {$clock ne $home_clock} {
          # A strip with a single flop of the partition's clock changes clock at its first flop.
          set previous [add_scan_lockup $lockup scan_lockup_$lockups $previous \
            [dict get $outputs $name clock_net] [[lindex $run 0] getLocation]]
          incr lockups
        }
        foreach inst $run {
          [$inst findITerm SI] connect $previous
          set output [$inst findITerm QN]
          if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$inst getName]_scan]
          }
          set previous [$output getNet]
          set previous_flop $inst
        }
      }
      add_scan_buffer $buffer ${scan_out}_buffer_$index $previous $port_net [scan_port_place $port_net]
      incr buffers
      lappend lengths "$port [llength $strip]"
    }
  }
  return [list [lsort -dictionary $lengths] $lockups $buffers]
}

# A lockup latch from the input net, on the given clock net, placed at a location for legalizing
proc add_scan_lockup {master name input clock location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block ${name}_out]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

# A port buffer between two nets, placed for legalizing
proc add_scan_buffer {master name input output location} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

# The core point nearest a port's pin
proc scan_port_place {net} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Segments in clock tree order, once the tree stands. Each run of one clock in a segment is walked again, one
# last-level clock net at a time: the nets in order of nearness from where the run starts, and the flops of each
# net likewise. Flops on one net share their clock path up to it, so the shift paths between them keep hold.
proc reorder_scan_segments {scan_out first_stage} {
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    if {![regexp "^$scan_out\\\[\[0-9\]+\\\]\$" [$port getName]]} continue
    set runs [lassign [scan_segment $port] previous]
    foreach run $runs {
      lassign $run flops next
      set ordered [scan_walk_by_clock $flops [scan_place $previous]]
      set last [llength $ordered]
      while {$last > 0 && [regexp -- $first_stage [string map {\\ ""} [[lindex $ordered $last-1] getName]]]} {
        incr last -1
      }
      if {$last > 0} {
        set ordered [concat [lreplace $ordered $last-1 $last-1] [list [lindex $ordered $last-1]]]
      }
      foreach inst $ordered {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      $next disconnect
      $next connect $previous
      if {[string match DLL* [[[$next getInst] getMaster] getName]]} {
        set previous [[[$next getInst] findITerm Q] getNet]
      }
    }
  }

  # Buffers that repair had put on the old shift paths alone now drive nothing.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      if {[llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  return $removed
}

# A segment as stitched, walked back from its scan_out port to the clamp that starts it: the clamp's output
# net, then each run of flops with the pin that takes the run's last output (a lockup latch's D, or the input
# of the buffers in front of the port). Repair buffers between flops and in front of a lockup are passed and
# drop out when the run is joined again. In front of the port only the buffers that drive nothing else stay
# with it: a repair buffer on the last flop's output may also drive its functional loads, and moving that
# buffer to another flop would change the logic.
proc scan_segment {port} {
  set runs {}
  set flops {}
  set next ""
  set open 1
  set net [$port getNet]
  while 1 {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq ""} {
      # A chain that starts at a scan input port (the partition's) has no clamp ahead of its first flop.
      if {[llength [$net getBTerms]]} {
        set runs [linsert $runs 0 [list [lreverse $flops] $next]]
        return [linsert $runs 0 $net]
      }
      error "[$port getName]: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
      if {$open && $loads == ($next eq "" ? 0 : 1)} {
        set next $input
      } elseif {$next ne ""} {
        set open 0
      }
      set net [$input getNet]
    } elseif {[string match DLL* $master]} {
      if {$next eq ""} {
        error "[$port getName] has no port buffer"
      }
      set runs [linsert $runs 0 [list [lreverse $flops] $next]]
      set flops {}
      set open 0
      set next [$inst findITerm D]
      set net [$next getNet]
    } elseif {[string match SDFH* $master]} {
      if {$next eq ""} {
        error "[$port getName] has no port buffer"
      }
      set open 0
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set runs [linsert $runs 0 [list [lreverse $flops] $next]]
      return [linsert $runs 0 $net]
    }
  }
}

proc scan_place {net} {
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
}

proc scan_walk_by_clock {flops from} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  while {[dict size $groups]} {
    lassign $from from_x from_y
    set best ""
    set best_distance 1e18
    dict for {net members} $groups {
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
        set best $net
        set best_distance $distance
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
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
  return $ordered
}
