# halimede_prc power grid: rails and M5-M7 in the spine, M7 over the partitions, M8-M9 mesh fed at the bumps

source flow/halimede_prc/setup.tcl
read_stage floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supplies
# The partitions' own VDD pins join VDD_PRC, the switched rail. Everything else is always on.
add_global_connection -net VDD_PRC -inst_pattern {^u_part[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_part[0-3]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS -secondary_power VDD_PRC

# Outline as the floorplan left it
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set spine_bottom $core_top
set spine_top $core_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin] / double($dbu))}]
  set spine_top [expr {max($spine_top, [$box yMax] / double($dbu))}]
}
set partition_boxes [lmap inst [find_insts {^u_part[0-3]$}] {
  set box [$inst getBBox]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }
}]
set channel_left [lindex [lsort -real [lmap box $partition_boxes { lindex $box 2 }]] 0]
set channel_right [lindex [lsort -real [lmap box $partition_boxes { lindex $box 0 }]] end]

# Bump map
# Bumps stand at 50 um pitch, centred on the die across and on the spine up and down, so that two rows fall in
# the spine and three over each row of partitions. Power and ground alternate like a checkerboard. A power bump
# is VDD_PRC over a partition and VDD over the spine; a bump over neither is left out.
set bump_pitch 50.0
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set footprint 16.0
set columns [expr {int(floor(($die_width - $footprint) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set first_y [expr {$spine_centre - $bump_pitch / 2 - floor(($spine_centre - $core_bottom - $bump_pitch / 2) / $bump_pitch) * $bump_pitch}]

proc inside {x y box} {
  lassign $box left bottom right top
  expr {$x > $left && $x < $right && $y > $bottom && $y < $top}
}

set bumps {}
for {set row 0} {$first_y + $row * $bump_pitch < $core_top} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {($row + $column) % 2} {
      set net VSS
    } elseif {$y > $spine_bottom && $y < $spine_top} {
      set net VDD
    } elseif {[llength [lmap box $partition_boxes { if {[inside $x $y $box]} { set box } else continue }]]} {
      set net VDD_PRC
    } else {
      continue
    }
    lappend bumps [list $x $y $net]
  }
}

# Mesh on M8 and M9
# Straps come in pairs every 10 um, power 2.5 um before each bump line and ground 2.5 um after it, so every
# bump has straps of its own net under its footprint. Ground straps run the whole core. M8 power straps take
# the rail of the band they lie in and run the full width, which joins the two partitions of a row across the
# channel. M9 power straps are cut at the spine edges, except the pair over the channel, whose VDD_PRC strap
# crosses the spine and joins the north and south partitions.
set strap_pitch 10.0
set strap_width 1.6
set spine_gap 0.5

proc draw_strap {net layer left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set supply [$block findNet $net]
  set wire [lindex [$supply getSWires] 0]
  if {$wire eq ""} {
    set wire [odb::dbSWire_create $supply ROUTED]
  }
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}] STRIPE
}

set half [expr {$strap_width / 2}]
set first_line [expr {$first_y - 2.5 - floor(($first_y - 2.5 - $core_bottom - $half) / $strap_pitch) * $strap_pitch}]
for {set y $first_line} {$y + 5.0 + $half < $core_top} {set y [expr {$y + $strap_pitch}]} {
  set power [expr {$y > $spine_bottom && $y < $spine_top ? "VDD" : "VDD_PRC"}]
  draw_strap $power M8 $core_left [expr {$y - $half}] $core_right [expr {$y + $half}]
  draw_strap VSS M8 $core_left [expr {$y + 5.0 - $half}] $core_right [expr {$y + 5.0 + $half}]
}

set first_line [expr {$first_x - 2.5 - floor(($first_x - 2.5 - $core_left - $half) / $strap_pitch) * $strap_pitch}]
for {set x $first_line} {$x + 5.0 + $half < $core_right} {set x [expr {$x + $strap_pitch}]} {
  set left [expr {$x - $half}]
  set right [expr {$x + $half}]
  draw_strap VSS M9 [expr {$left + 5.0}] $core_bottom [expr {$right + 5.0}] $core_top
  if {$x > $channel_left && $x < $channel_right} {
    draw_strap VDD_PRC M9 $left $core_bottom $right $core_top
  } else {
    draw_strap VDD_PRC M9 $left $core_bottom $right [expr {$spine_bottom - $spine_gap}]
    draw_strap VDD M9 $left [expr {$spine_bottom + $spine_gap}] $right [expr {$spine_top - $spine_gap}]
    draw_strap VDD_PRC M9 $left [expr {$spine_top + $spine_gap}] $right $core_top
  }
}

# Spine grid
# M6 straps stay 5.4 um apart, because every bus between the west end, the partitions and the east end crosses
# the SRAMs on M6. The early drop was 3.4% on VDD with M5 at 5.4 and M7 at 10 um, and 2.4% at the pitches below.
define_pdn_grid -name spine -voltage_domains Core
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M7 -width 0.544 -pitch 5.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078

# Partitions, joined from above at their M6 supply pins
define_pdn_grid -name partition -macro -instances {^u_part[0-3]$} -voltage_domains Core -grid_over_boundary \
  -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch 10.0 -offset 2.0 -nets {VDD_PRC VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# CSI SRAMs
# Their supply pins are M4 bars across the width, so M5 straps over them reach the spine's M6.
define_pdn_grid -name sram -macro -cells {^fakeram7_256x256$} -voltage_domains Core -halo {1.08 0 1.08 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Mesh vias
# ASAP7's default V8 arrays break the spacing rule, so the cuts get a wider pitch.
define_pdn_grid -existing -name mesh
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

pdngen

# Bump pins and sources
# Each bump becomes pins on the M9 straps of its net under a 16 um footprint. Sign-off feeds each net at
# points along those straps (power.sources), and the flow's own drop analysis reads the same points.
set m9 [$tech findLayer M9]
set sources [dict create VDD {} VDD_PRC {} VSS {}]
foreach bump $bumps {
  lassign $bump bump_x bump_y net
  set supply [$block findNet $net]
  set terminal [$block findBTerm $net]
  if {$terminal eq "NULL"} {
    set terminal [odb::dbBTerm_create $supply $net]
    $terminal setSigType [$supply getSigType]
    $terminal setIoType INOUT
  }
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
      set left [expr {[$box xMin] / double($dbu)}]
      set right [expr {[$box xMax] / double($dbu)}]
      set centre [expr {($left + $right) / 2}]
      if {abs($centre - $bump_x) > $footprint / 2 || [$box yMin] / double($dbu) > $bump_y - $footprint / 2 ||
          [$box yMax] / double($dbu) < $bump_y + $footprint / 2} continue
      set pin [odb::dbBPin_create $terminal]
      odb::dbBox_create $pin $m9 [$box xMin] [expr {round(($bump_y - $footprint / 2) * $dbu)}] \
        [$box xMax] [expr {round(($bump_y + $footprint / 2) * $dbu)}]
      $pin setPlacementStatus FIRM
      foreach offset {-6.0 -2.0 2.0 6.0} {
        dict lappend sources $net [list $centre [expr {$bump_y + $offset}]]
      }
    }
  }
}

set toml [open $results/power_sources.toml w]
puts $toml "# bumps at [format %.0f $bump_pitch] um pitch: [llength $bumps] in all, points on their M9 straps"
puts $toml "\[power\]"
dict for {net points} $sources {
  puts $toml "sources.$net = \["
  foreach point $points {
    puts $toml [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
  }
  puts $toml "\]"
}
close $toml

foreach net {VDD VDD_PRC VSS} {
  set vsrc [open $results/bumps_$net.vsrc w]
  foreach bump $bumps {
    lassign $bump bump_x bump_y bump_net
    if {$bump_net eq $net} {
      puts $vsrc [format "%.3f, %.3f, %.1f, 0.63" $bump_x $bump_y $footprint]
    }
  }
  close $vsrc
}
puts "bumps: [llength $bumps]; [join [lmap net {VDD VDD_PRC VSS} {
  set count 0
  foreach bump $bumps { if {[lindex $bump 2] eq $net} { incr count } }
  format "%s %d" $net $count
}] {, }]"

foreach net {VDD VDD_PRC VSS} {
  check_power_grid -net $net
}

report_stage pdn 0
save_stage pdn
