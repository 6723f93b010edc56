# halimede_prc floorplan: partitions 2x2 about the spine, CSI SRAMs in the spine centre, pins by edge

source flow/halimede_prc/setup.tcl
read_libraries
read_partition_views
read_verilog $netlist
link_design $design
apply_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Outline
# Partition corners stay on 0.432 um, the common grid of sites (0.054) and M5 tracks (0.048), so that the
# partitions' M5 pins fall on the top's M5 tracks in both columns.
set partition [[ord::get_db] findMaster prc_partition]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set site_width 0.054
set row_height 0.27
set grid_step 0.432
set channel 10.368

# Spine height
# The CSI SRAMs are 84 um tall and block M1-M4, so over them only M6 and the strips above and below them carry
# wires from west to east. About 2,050 nets cross each SRAM column, and a spine of 341 rows (92.07 um) left room
# for about 1,230 of them at the router's 25% layer adjustment. At 445 rows (120.15 um) the strips are 18 um
# each and hold about 2,370.
set spine_height [expr {445 * $row_height}]

set west_x [expr {3 * $grid_step}]
set east_x [snap_up [expr {$west_x + $partition_width + $channel}] $grid_step]
set south_y [expr {4 * $row_height}]
set spine_bottom [snap_up [expr {$south_y + $partition_height}] $row_height]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_y $spine_top
set die_width [snap_up [expr {$east_x + $partition_width + $west_x}] $grid_step]
set die_height [snap_up [expr {$north_y + $partition_height + $south_y}] $row_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $west_x $south_y [expr {$die_width - $west_x}] [expr {$die_height - $south_y}]]
source $platform/openRoad/make_tracks.tcl
apply_layers

# Rows only in the spine
# Every row outside the spine lies under a partition or in the channel between them. Pieces in the channel
# would be under 14 um long and get no tap, so the channel holds wires only.
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  if {$y < $spine_bottom - 1e-6 || $y > $spine_top - $row_height + 1e-6} {
    odb::dbRow_destroy $row
  }
}

# Partitions
# South partitions are mirrored about x (MX), so every partition's pin edge faces the spine.
foreach {name x y orientation} [list \
    u_part0 $west_x $north_y R0 \
    u_part1 $east_x $north_y R0 \
    u_part2 $west_x $south_y MX \
    u_part3 $east_x $south_y MX] {
  set found [find_insts "^$name\$"]
  if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne "prc_partition"} {
    error "expected one prc_partition instance named $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# CSI SRAMs
# Side by side in the spine centre with the ZF engine between them. u_csi_lo is mirrored (MY), so both pin
# edges face the engine. The bottom edges sit on a multiple of the M4 pitch so the M4 pins are on track.
# The engine gap is 80 um. At 40 um the engine and the 1,500 SRAM pins filled it, and global routing led the
# engine's own nets round it (operand selects 600 ps late).
proc find_csi_sram {name} {
  set found [lmap inst [find_insts "(^|\[./\])$name\[./\]"] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { set inst } else continue
  }]
  if {[llength $found] != 1} {
    error "expected one fakeram7_256x256 under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

set sram [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set engine_width 80.0
set centre_x [expr {$die_width / 2}]
set sram_y [snap_down [expr {$spine_bottom + ($spine_height - $sram_height) / 2}] 0.048]
set csi_lo_x [snap_down [expr {$centre_x - $engine_width / 2 - $sram_width}] $site_width]
set csi_hi_x [snap_up [expr {$centre_x + $engine_width / 2}] $site_width]
place_macro -macro_name [[find_csi_sram u_csi_lo] getName] -location [list $csi_lo_x $sram_y] -orientation MY -exact
place_macro -macro_name [[find_csi_sram u_csi_hi] getName] -location [list $csi_hi_x $sram_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps
# A halo of four rows beside the SRAM pin edges, and two rows along the spine edges and SRAM ends, which leaves
# ten rows above and below each SRAM for the partitions' boundary registers.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# Scan flops
# The swap makes every flop anew, so it comes before the regions take their members. The TAP's flops stay plain
# and off the chains, because the TAP is the test access path.
puts "scan flops: [swap_scan_flops scan_en tck]"

# Placement regions
# The registers on each partition's pins are held in a band beside its pin edge: the corner-turn registers by
# its input half and the clamps and return registers by its output half. The ingress is held at the west end,
# the egress at the east end, and the feedback, TAP, BIST and power control by the south pins in the centre.
# Regions are inclusive, so other cells may use them too. They must not overlap, because the legalizer gives
# each site to one region, and a member placed where two met was judged outside its own (147 cells).
proc hold_in_region {name box pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [find_insts $pattern]
  if {![llength $members]} {
    error "region $name: no instance matches $pattern"
  }
  set region [odb::dbRegion_create $block $name]
  lassign [lmap edge $box { expr {round($edge * $dbu)} }] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] instances"
}

set band 12.0
set core_left $west_x
set core_right [expr {$die_width - $west_x}]
foreach {partition x edge} [list 0 $west_x north 1 $east_x north 2 $west_x south 3 $east_x south] {
  set middle [expr {$x + $partition_width / 2}]
  if {$edge eq "north"} {
    set bottom [expr {$spine_top - $band}]
    set top $spine_top
  } else {
    set bottom $spine_bottom
    set top [expr {$spine_bottom + $band}]
  }
  hold_in_region inputs_$partition [list $x $bottom $middle $top] "^u_corner_turn\\.part\\\[$partition\\\]\\."
  hold_in_region returns_$partition [list $middle $bottom [expr {$x + $partition_width}] $top] \
    "^u_gather\\.part\\\[$partition\\\]\\."
}
set inner_bottom [expr {$spine_bottom + $band}]
set inner_top [expr {$spine_top - $band}]
hold_in_region ingress [list $core_left $inner_bottom [expr {$core_left + 30}] $inner_top] {^u_ingress\.}
hold_in_region egress [list [expr {$core_right - 30}] $inner_bottom $core_right $inner_top] {^u_gather\.(chain|clear)}

# The MBIST's registered copy of the CSI read data (512 flops) stays out of the control region and is placed by
# the SRAM pins. Held in the region, it crowded the region's east end, and global routing went 6,792 tracks over.
hold_in_region control [list [expr {$centre_x - 70}] $inner_bottom [expr {$centre_x + 70}] \
  [expr {$spine_bottom + $spine_height / 2}]] {^u_(fb_|tap|power_seq|rst_)|^u_mbist\.(?!compare_)}

# Pins
# Streams enter on the west edge and chains leave on the east edge, both within the spine's height. Feedback,
# TAP, power handshake, resets and test pins are on the south edge under the channel and reach the spine up it.
# clk_bb enters at the south-west corner on M7, from where its trunk runs north over u_part2.
proc port_names {pattern} {
  lmap port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[regexp -- $pattern $name]} { set name } else continue
  }
}

set pin_margin 2.0
set spine_pins [expr {$spine_bottom + $pin_margin}]-[expr {$spine_top - $pin_margin}]
set channel_pins [expr {$west_x + $partition_width + 1.0}]-[expr {$east_x - 1.0}]
place_pin -pin_name clk_bb -layer M7 -location [list 12.0 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {^stream}] -region left:$spine_pins
set_io_pin_constraint -pin_names [port_names {^chain}] -region right:$spine_pins
set_io_pin_constraint -pin_names [port_names {^(fb_|tck|trst_n|tms|tdi|tdo|pwr_|scan_|test_mode|rst_|clk_fb)}] \
  -region bottom:$channel_pins
foreach k {0 1 2 3} {
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names "^stream${k}_"]]
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names "^chain${k}_"]]
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_stage floorplan 0
save_stage floorplan
