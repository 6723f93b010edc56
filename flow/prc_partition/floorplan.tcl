# prc_partition floorplan: SRAM row on the north edge, lanes below it, pins on the south edge

source flow/prc_partition/setup.tcl
read_netlist $netlist $design

# Outline
# The routed partition holds 5,513 um2 of cells and taps and 8,427 um2 of SRAM, so 63% utilization needs a core
# of 13,940 / 0.63 = 22,127 um2. The SRAM row sets the width: six SRAMs of 16.72 um, two pair gaps of 2.16 um and
# three channels of 21.8 um make 3,150 sites (170.10 um). The height is then 22,127 / 170.10 = 130.08 um, or 482
# rows (130.14 um). With a margin of four rows the die is 172.26 x 132.30 um, so the top's die (two partitions
# and the 10 um channel across, two partitions and the 92 um spine up) is about 354.5 x 356.6 um, aspect 1.01.
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_width [expr {3150 * $site_width}]
set core_height [expr {482 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
apply_layers

# SRAM row
# Slice s of bank 0 is mirrored (MY) so its pins face those of slice s of bank 1 across a shared channel,
# which holds the slice's bank multiplexer and the hold buffers on the SRAM inputs.
set block [ord::get_db_block]
set sram_width 16.72
set sram_height 84.0
set pair_gap 2.16
set channel [expr {($core_width - 6 * $sram_width - 2 * $pair_gap) / 3}]

# The bottom edge sits on an M4 track multiple so the SRAMs' M4 pins line up with the routing grid.
set core_top [expr {$margin + $core_height}]
set sram_y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]

proc find_sram {bank slice} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *u_sram_b${bank}_s${slice}* [$inst getName]]} {
      set inst
    } else continue
  }]
  if {[llength $found] != 1} {
    error "expected one SRAM for bank $bank slice $slice, found [llength $found]"
  }
  return [lindex $found 0]
}

for {set slice 0} {$slice < 3} {incr slice} {
  set pair_x [expr {$margin + $slice * (2 * $sram_width + $channel + $pair_gap)}]
  set bank0_x [expr {round($pair_x / $site_width) * $site_width}]
  set bank1_x [expr {round(($pair_x + $sram_width + $channel) / $site_width) * $site_width}]
  place_macro -macro_name [[find_sram 0 $slice] getName] -location [list $bank0_x $sram_y] -orientation MY -exact
  place_macro -macro_name [[find_sram 1 $slice] getName] -location [list $bank1_x $sram_y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps
# A halo of four rows around each SRAM keeps cells off its edges, and the gap between pairs gets no rows.
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins on the south edge
# Vector and coefficient inputs on the west half, outputs on the east half, clk_bb at the centre. The pins are
# the partition's abstract as the top sees it, and are frozen at release 1.2's placement: the pin placer follows
# the netlist, so a new netlist would move them. flow/prc_partition/pins.tcl holds that placement, written by
# scripts/freeze_pins.py from release 1.2's floorplan, where the pin placer had put the west and east groups
# within 2 um of the core's edge and of the centre.
source flow/prc_partition/pins.tcl

# Scan flops
puts "scan flops: [swap_scan_flops scan_en]"

report_stage floorplan 0
save_stage floorplan
