# Spare cells for a metal-only ECO (specification, section Spare cells)
#
# place_spare_groups puts groups of unused cells on a staggered grid over a level's rows, before its first
# placement. Every group holds the same mix in two rows: the flops and the group's two tie cells in the
# lower row, the clock gate and the logic in the upper one. Each input is tied through the group's own tie
# cell (low, or high for an active-low set or reset), no output has a net, and every cell is FIRM (FIXED in DEF) and held
# from repair (hold_spare_groups). All names start with the prefix, so that 'spare_*' finds them:
#
#   spare_g<group>_<kind>_<n>  a spare cell, e.g. spare_g012_nand2_1
#   spare_g<group>_tielo       the group's tie cells, and their nets spare_g<group>_lo and spare_g<group>_hi
#   spare_g<group>_tiehi
#
# Rows, macros, their halos, placed cells (taps, end caps) and placement regions to keep clear are all read
# from the database; the only settings are the grid's radius and the regions' name pattern.

set spare_prefix spare_

# The mix of a group: kind, master, and its pins tied high (every other input is tied low). The reasons for
# each kind and count are in the specification.
set spare_rows {
  {
    {sdff SDFHx1_ASAP7_75t_L {}}
    {rsff DFFASRHQNx1_ASAP7_75t_L {RESETN SETN}}
    {tielo TIELOx1_ASAP7_75t_R {}}
    {tiehi TIEHIx1_ASAP7_75t_R {}}
  }
  {
    {icg ICGx1_ASAP7_75t_R {}}
    {inv INVx2_ASAP7_75t_R {}}
    {inv INVx2_ASAP7_75t_R {}}
    {buf BUFx4_ASAP7_75t_R {}}
    {nand2 NAND2x1_ASAP7_75t_R {}}
    {nor2 NOR2x1_ASAP7_75t_R {}}
    {aoi22 AOI22x1_ASAP7_75t_R {}}
    {oai22 OAI22x1_ASAP7_75t_R {}}
    {ao22 AO22x1_ASAP7_75t_R {}}
    {xor2 XOR2x2_ASAP7_75t_R {}}
  }
}

# Occupied spans of each row, in database units: every placed instance (with its halo) and every hard
# placement blockage, and the boxes of the regions whose names match AVOID.
proc spare_row_spans {avoid} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set left [expr {$left - [$halo xMin]}]
      set bottom [expr {$bottom - [$halo yMin]}]
      set right [expr {$right + [$halo xMax]}]
      set top [expr {$top + [$halo yMax]}]
    }
    lappend boxes [list $left $bottom $right $top]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    if {$avoid eq "" || ![regexp -- $avoid [$region getName]]} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set spans {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set taken {}
    foreach box $boxes {
      lassign $box left bottom right top
      if {$top <= [$rbox yMin] || $bottom >= [$rbox yMax]} continue
      if {$right <= [$rbox xMin] || $left >= [$rbox xMax]} continue
      lappend taken [list $left $right]
    }
    lappend spans [list $row [lsort -integer -index 0 $taken]]
  }
  return $spans
}

# Left edge nearest X (on the lower row's sites) at which both rows of a pair are free for their widths,
# searched up to REACH either way, or "" if there is none. Each entry of ROWS is {row taken width}.
proc spare_free_x {rows x reach} {
  set lower [[lindex $rows 0 0] getBBox]
  set step [[[lindex $rows 0 0] getSite] getWidth]
  set base [expr {[$lower xMin] + round(double($x - [$lower xMin]) / $step) * $step}]
  for {set k 0} {$k * $step <= $reach} {incr k} {
    foreach candidate [list [expr {$base + $k * $step}] [expr {$base - $k * $step}]] {
      set clear 1
      foreach entry $rows {
        lassign $entry row taken width
        set box [$row getBBox]
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          set clear 0
          break
        }
        foreach span $taken {
          lassign $span left right
          if {$candidate < $right && $candidate + $width > $left} {
            set clear 0
            break
          }
        }
        if {!$clear} break
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# Centres of a staggered grid over the rows' bounding box: a line every RADIUS um from the box's bottom edge,
# points 2 * RADIUS apart along each line, and every second line shifted by RADIUS. Any point of the box then
# lies within RADIUS, measured along x plus along y, of a grid point. Points past the box's top or right edge
# are pulled in onto it.
proc spare_grid {radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [lmap row [$block getRows] { $row getBBox }]
  set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set step [expr {round($radius * $dbu)}]
  set points {}
  for {set line 0} {$bottom + ($line - 1) * $step < $top} {incr line} {
    set y [expr {min($bottom + $line * $step, $top)}]
    for {set x [expr {$left + ($line % 2) * $step}]} {$x - $step < $right} {incr x [expr {2 * $step}]} {
      lappend points [list [expr {min($x, $right)}] $y]
    }
  }
  return $points
}

# Width of a list of cells side by side, in database units
proc spare_row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

# The free place for a group nearest the point X Y, at most REACH away along x plus along y: a list of
# {row x index} for the lower and the upper row, or "" if there is none
proc spare_find_place {rows pairs widths x y reach} {
  global spare_rows
  set ordered [lsort -integer -index 0 [lmap pair $pairs { list [expr {abs([lindex $pair 2] - $y)}] {*}$pair }]]
  foreach pair $ordered {
    lassign $pair distance lower upper
    if {$distance > $reach} break
    set entries [lmap index [list $lower $upper] width $widths { list {*}[lindex $rows $index] $width }]
    set free [spare_free_x $entries [expr {$x - [tcl::mathfunc::max {*}$widths] / 2}] [expr {$reach - $distance}]]
    if {$free ne ""} {
      return [list [list [lindex $rows $lower 0] $free $lower] [list [lindex $rows $upper 0] $free $upper]]
    }
  }
  return ""
}

# The rows with a new group's spans taken
proc spare_take {rows slots widths} {
  foreach slot $slots width $widths {
    lassign $slot row free index
    lset rows $index 1 [lsort -integer -index 0 [concat [lindex $rows $index 1] [list [list $free [expr {$free + $width}]]]]]
  }
  return $rows
}

# Whether the middle of a group's box lies within DISTANCE of X Y, along x plus along y
proc spare_near {boxes x y distance} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {abs(($left + $right) / 2 - $x) + abs(($bottom + $top) / 2 - $y) < $distance} {
      return 1
    }
  }
  return 0
}

# Farthest that any cell origin in BOX lies from X Y, along x plus along y
proc spare_reach {box x y} {
  lassign $box left bottom right top
  expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}
}

# Row sites every STEP um along every row, as {x y} in database units
proc spare_samples {step} {
  set block [ord::get_db_block]
  set spacing [expr {round($step * [$block getDbUnitsPerMicron])}]
  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $spacing} {
      lappend samples [list $x [$box yMin]]
    }
  }
  return $samples
}

# Places the groups: RADIUS is the grid's radius in um, AVOID a pattern of region names to keep clear (or
# ""), LIMIT the farthest in um that a row site may lie from any kind.
proc place_spare_groups {radius avoid limit} {
  global spare_rows spare_prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set widths [lmap cells $spare_rows { spare_row_width $cells }]
  set reach [expr {round($radius * $dbu / 2)}]

  # Rows, each with its occupied spans. A group takes a row and one that lies just above it and overlaps it
  # (the rows between SRAMs come in pieces, so a level may hold several rows at one height).
  set rows [spare_row_spans $avoid]
  set pairs {}
  for {set r 0} {$r < [llength $rows]} {incr r} {
    set lower [[lindex $rows $r 0] getBBox]
    for {set u 0} {$u < [llength $rows]} {incr u} {
      set upper [[lindex $rows $u 0] getBBox]
      if {[$upper yMin] != [$lower yMax]} continue
      if {[$upper xMax] <= [$lower xMin] || [$upper xMin] >= [$lower xMax]} continue
      lappend pairs [list $r $u [$lower yMin]]
    }
  }

  # First every grid point with a place within half a radius; then each point left over (beside an SRAM, say)
  # takes the nearest place within a radius, unless a group already stands within half a radius of it.
  # A region kept clear is served from its edges: points every radius along its lower and upper edge come
  # first, and a grid point within half a radius of a group placed before it is left out.
  set edge_points {}
  foreach region [$block getRegions] {
    if {$avoid eq "" || ![regexp -- $avoid [$region getName]]} continue
    foreach box [$region getBoundaries] {
      for {set x [expr {[$box xMin] + $reach}]} {$x < [$box xMax]} {incr x [expr {2 * $reach}]} {
        lappend edge_points [list $x [$box yMin]] [list $x [$box yMax]]
      }
    }
  }
  set group 0
  set boxes {}
  set left_over {}
  foreach point [concat $edge_points [spare_grid $radius]] {
    lassign $point x y
    if {[spare_near $boxes $x $y $reach]} continue
    set slots [spare_find_place $rows $pairs $widths $x $y $reach]
    if {$slots eq ""} {
      lappend left_over $point
      continue
    }
    set rows [spare_take $rows $slots $widths]
    lappend boxes [spare_make_group $group $slots]
    incr group
  }
  set skipped 0
  foreach point $left_over {
    lassign $point x y
    set slots [spare_find_place $rows $pairs $widths $x $y [expr {2 * $reach}]]
    set near 0
    if {$slots ne ""} {
      lassign [lindex $slots 0] row free index
      set near [spare_near $boxes [expr {$free + [lindex $widths 0] / 2}] [[$row getBBox] yMax] $reach]
    }
    if {$slots eq "" || $near} {
      incr skipped
      continue
    }
    set rows [spare_take $rows $slots $widths]
    lappend boxes [spare_make_group $group $slots]
    incr group
  }
  puts "spare groups: $group placed, $skipped grid points left without one (radius $radius um)"

  # Holes
  # Moves round SRAMs and kept regions can leave a row site farther than LIMIT um from some kind. Every kind
  # of a group lies in its box, so a site within LIMIT of a group's farthest corner is within LIMIT of every
  # kind. While a site is farther than that, a group goes to the free place nearest the farthest site.
  set limit [expr {round($limit * $dbu)}]
  set samples [spare_samples 1.0]
  set nearest [lmap sample $samples {
    lassign $sample x y
    tcl::mathfunc::min {*}[lmap box $boxes { spare_reach $box $x $y }]
  }]
  set added 0
  while 1 {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $limit} break
    lassign [lindex $samples [lsearch -exact $nearest $worst]] x y
    set slots [spare_find_place $rows $pairs $widths $x $y [expr {2 * $reach}]]
    if {$slots eq ""} {
      puts "spare groups: no room for a group within $radius um of [expr {$x / double($dbu)}]\
        [expr {$y / double($dbu)}], [expr {$worst / double($dbu)}] um from the nearest"
      break
    }
    set rows [spare_take $rows $slots $widths]
    set box [spare_make_group $group $slots]
    lappend boxes $box
    incr group
    incr added
    set nearest [lmap sample $samples distance $nearest {
      lassign $sample x y
      expr {min($distance, [spare_reach $box $x $y])}
    }]
  }
  puts [format "spare groups: %d added for holes, %d in all; every sampled row site within %.1f um of every kind" \
    $added $group [expr {[tcl::mathfunc::max {*}$nearest] / double($dbu)}]]

  global_connect
  return $group
}

# One group, in the two row slots given as {row x} pairs
proc spare_make_group {group slots} {
  global spare_rows spare_prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tag [format "%sg%03d" $spare_prefix $group]

  set origins {}
  set lo [odb::dbNet_create $block ${tag}_lo]
  set hi [odb::dbNet_create $block ${tag}_hi]
  set counts [dict create]
  foreach cells $spare_rows slot $slots {
    lassign $slot row x
    set y [[$row getBBox] yMin]
    foreach cell $cells {
      lassign $cell kind master_name high
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
      }
      if {$kind in {tielo tiehi}} {
        set name ${tag}_$kind
      } else {
        set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$n + 1}]
        set name ${tag}_${kind}_$n
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tielo" && [$mterm getName] eq "L"} {
          $iterm connect $lo
        } elseif {$kind eq "tiehi" && [$mterm getName] eq "H"} {
          $iterm connect $hi
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {[$mterm getName] in $high} {
            $iterm connect $hi
          } else {
            $iterm connect $lo
          }
        }
      }
      lappend origins [list $x $y]
      incr x [$master getWidth]
    }
  }
  set xs [lmap origin $origins { lindex $origin 0 }]
  set ys [lmap origin $origins { lindex $origin 1 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Spare cells and their tie nets are held from sizing, buffering and hold repair. Each stage calls this after
# reading its design, since the hold lasts a session.
proc hold_spare_groups {} {
  global spare_prefix
  set cells [get_cells -quiet ${spare_prefix}*]
  if {[llength $cells]} {
    set_dont_touch $cells
    set_dont_touch [get_nets -quiet ${spare_prefix}*]
  }
  return [llength $cells]
}
