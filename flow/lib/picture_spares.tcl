# Layout picture as picture.tcl draws it, with the spare groups ringed

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Picture area: the die, or with PICTURE_SPINE (the partition's master) the band between its instances
set die [$block getDieArea]
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[info exists ::env(PICTURE_SPINE)]} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set left [$die xMax]
  set right [$die xMin]
  set bottom [$die yMin]
  set top [$die yMax]
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PICTURE_SPINE)} continue
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    if {[$box yMax] <= $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } elseif {[$box yMin] >= $middle} {
      set top [expr {min($top, [$box yMin])}]
    }
    incr partitions
  }
  if {$partitions == 0 || $bottom >= $top} {
    error "no spine between instances of $::env(PICTURE_SPINE)"
  }
  set area [list $left $bottom $right $top]
}
set area_um {}
foreach coordinate $area {
  lappend area_um [expr {$coordinate / $dbu}]
}
puts "picture area (um): $area_um"

# Spare groups
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[info exists bounds($group)]} {
    lassign $bounds($group) x0 y0 x1 y1
    set bounds($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set bounds($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spares [select -type Inst -name spare_* -highlight 3]
if {$spares == 0} {
  error "no spare_* instances in $::env(PICTURE_DEF)"
}

# A group is about 6 um wide, a few pixels in the scaled picture, so each one also gets a ring, whose size in
# points does not change with the resolution.
lassign $area left bottom right top
set shown 0
foreach group [lsort [array names bounds]] {
  lassign $bounds($group) x0 y0 x1 y1
  if {$x1 < $left || $x0 > $right || $y1 < $bottom || $y0 > $top} continue
  gui::add_label [expr {($x0 + $x1) / 2 / $dbu}] [expr {($y0 + $y1) / 2 / $dbu}] "\u25cb" center magenta 72
  incr shown
}
puts "spare cells: $spares, groups: [array size bounds], groups in the picture: $shown"

# Placement regions named by PICTURE_REGIONS, a glob pattern
if {[info exists ::env(PICTURE_REGIONS)]} {
  set regions [select -type Region -name $::env(PICTURE_REGIONS) -highlight 4]
  if {$regions == 0} {
    error "no region matches $::env(PICTURE_REGIONS)"
  }
  foreach region [$block getRegions] {
    if {![string match $::env(PICTURE_REGIONS) [$region getName]]} continue
    foreach box [$region getBoundaries] {
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
      gui::add_label $x $y [$region getName] center white 40
    }
  }
  puts "regions marked: $regions"
}

# Highlights and labels need the viewer's window, so this script runs with -gui, and the area is always given,
# because the window's own shape would set it otherwise.
save_image -area $area_um -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
