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
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set spine_bottom $core_top
set spine_top $core_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [microns [$box yMin]])}]
  set spine_top [expr {max($spine_top, [microns [$box yMax]])}]
}
set partition_boxes [lmap inst [find_insts {^u_part[0-3]$}] {
  set box [$inst getBBox]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $edge }
}]
set channel_left [lindex [lsort -real [lmap box $partition_boxes { lindex $box 2 }]] 0]
set channel_right [lindex [lsort -real [lmap box $partition_boxes { lindex $box 0 }]] end]

# Bump map
# Bumps stand at 50 um pitch, centred on the die across and on the spine up and down, so that two rows fall in
# the spine and three over each row of partitions. Power and ground alternate like a checkerboard. A power bump
# is VDD in the spine and VDD_PRC elsewhere. The power sites over the channel column take VDD_PRC, because their
# pads overlap the partitions on both sides and the M8 straps under them run into both.
set bump_pitch 50.0
set footprint 16.0
set die_width [microns [[$block getDieArea] xMax]]
set columns [expr {int(floor(($die_width - $footprint) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set first_y [expr {$spine_centre - $bump_pitch / 2 - floor(($spine_centre - $core_bottom - $bump_pitch / 2) / $bump_pitch) * $bump_pitch}]

set bumps {}
for {set row 0} {$first_y + $row * $bump_pitch < $core_top} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {($row + $column) % 2} {
      set net VSS
    } elseif {$y > $spine_bottom && $y < $spine_top} {
      set net VDD
    } else {
      set net VDD_PRC
    }
    lappend bumps [list $x $y $net]
  }
}

# Mesh on M8 and M9
# Each layer carries strap pairs, power then ground, every 6 um. The straps are 2.0 um wide with 1.0 um between
# them, the deck's maximum width and its spacing for long edges, so each net covers a third of the layer. M8 runs
# across and is laid out band by band, so its power straps take VDD in the spine and VDD_PRC in the partition
# rows, and run the full width, which joins the two partitions of a row across the channel. M9 ground straps run
# the whole core. M9 power straps are cut at the spine edges, except those over the channel, which stay VDD_PRC
# across the spine and join the north and south partitions.
set strap_width 2.0
set strap_pitch 6.0
set band_gap 1.0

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
set offset [expr {$strap_pitch / 2}]
foreach {bottom top power} [list $core_bottom $spine_bottom VDD_PRC $spine_bottom $spine_top VDD \
                              $spine_top $core_top VDD_PRC] {
  set pairs [expr {int(floor(($top - $bottom) / $strap_pitch))}]
  set start [expr {($bottom + $top - ($pairs - 1) * $strap_pitch - $offset) / 2}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set y [expr {$start + $pair * $strap_pitch}]
    draw_strap $power M8 $core_left [expr {$y - $half}] $core_right [expr {$y + $half}]
    draw_strap VSS M8 $core_left [expr {$y + $offset - $half}] $core_right [expr {$y + $offset + $half}]
  }
}

set pairs [expr {int(floor(($core_right - $core_left) / $strap_pitch))}]
set start [expr {($core_left + $core_right - ($pairs - 1) * $strap_pitch - $offset) / 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$start + $pair * $strap_pitch}]
  set left [expr {$x - $half}]
  set right [expr {$x + $half}]
  draw_strap VSS M9 [expr {$left + $offset}] $core_bottom [expr {$right + $offset}] $core_top
  if {$x > $channel_left && $x < $channel_right} {
    draw_strap VDD_PRC M9 $left $core_bottom $right $core_top
  } else {
    draw_strap VDD_PRC M9 $left $core_bottom $right [expr {$spine_bottom - $band_gap / 2}]
    draw_strap VDD M9 $left [expr {$spine_bottom + $band_gap / 2}] $right [expr {$spine_top - $band_gap / 2}]
    draw_strap VDD_PRC M9 $left [expr {$spine_top + $band_gap / 2}] $right $core_top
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
# Sign-off draws a partition's current from its M6 pins where they cross the partition's vertical centre line.
# The regular VSS strap lands 0.87 um from that line and the nearest VDD_PRC strap 4.1 um, so one more VDD_PRC
# strap runs on the line itself, and the M6 pins no longer carry the partition's current sideways to it.
set partition_width [expr {[[[ord::get_db] findMaster prc_partition] getWidth] / double($dbu)}]
define_pdn_grid -name partition -macro -instances {^u_part[0-3]$} -voltage_domains Core -grid_over_boundary \
  -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch 10.0 -offset 2.0 -nets {VDD_PRC VSS}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch $partition_width -offset [expr {$partition_width / 2}] \
  -nets {VDD_PRC}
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
  set pad_bottom [expr {$bump_y - $footprint / 2}]
  set pad_top [expr {$bump_y + $footprint / 2}]
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
      set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($centre - $bump_x) > $footprint / 2 || [microns [$box yMin]] > $pad_bottom ||
          [microns [$box yMax]] < $pad_top} continue
      set pin [odb::dbBPin_create $terminal]
      odb::dbBox_create $pin $m9 [$box xMin] [expr {round($pad_bottom * $dbu)}] \
        [$box xMax] [expr {round($pad_top * $dbu)}]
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
