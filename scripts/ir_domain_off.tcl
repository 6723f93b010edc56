# Static drop of the always-on rail with the partition domain off, at the power of the bypass workload

source flow/halimede_prc/setup.tcl
set corner $::env(LEVELS_IR_CORNER)
set limit_pct $::env(LEVELS_IR_LIMIT_PCT)
set out $::env(LEVELS_IR_OUT)
file mkdir $out

read_libraries $corner
read_db $::env(LEVELS_TOP_DB)
read_liberty -corner $corner $partition_views/prc_partition_$corner.lib
set ::clock_tree_built 1
set sdc constraints/halimede_prc/bypass.sdc
read_constraints
set_propagated_clock [all_clocks]

# Wires
# Until the top is routed, its wires are estimated from the placement as in the flow. A SPEF written from the
# same database is not read back here, because the timer then misses many of its pins.
if {$::env(LEVELS_TOP_PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set wires "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from the placement, not routed"
}
puts "top: $::env(LEVELS_TOP_SOURCE), wires $wires"

# Activity of the bypass workload
# The dump holds the netlist's nets only: drivers take their net's switching, and loads get it by propagation.
read_vcd -scope $::env(LEVELS_VCD_SCOPE) -nets $::env(LEVELS_VCD)
report_activity_annotation > $out/annotation.txt
report_power -corner $corner > $out/power.txt
report_power -corner $corner -instances [get_cells {u_part0 u_part1 u_part2 u_part3}] > $out/power_partitions.txt

# Macro powers
# The rail of the partitions is off, so they draw nothing, also on the shared ground. The CSI SRAMs hold the
# retained CSI and count as active, at the specification's 6 mW each.
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  set_pdnsim_inst_power -inst $partition -power 0.0 -corner $corner
}
set srams [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { $inst getName } else continue
}]
foreach sram $srams {
  set_pdnsim_inst_power -inst $sram -power 0.006 -corner $corner
}

# The platform gives the mesh layers no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Drop per net, fed at the bumps
# The bump files give each source the supply voltage, ground bumps too, so every drop is counted from there.
set failed {}
set table [open $out/ir.txt w]
puts $table "top: $::env(LEVELS_TOP_SOURCE), wires $wires; workload $::env(LEVELS_VCD)"
puts $table [format "%-6s %10s %10s %8s %8s" net source_V worst_V drop_mV drop_pct]
foreach net {VDD VSS} {
  set sources $::env(LEVELS_BUMPS)/bumps_$net.vsrc
  set file [open $sources]
  set supply [string trim [lindex [split [gets $file] ,] 3]]
  close $file

  set voltages $out/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -corner $corner -vsrc $sources -voltage_file $voltages

  set file [open $voltages]
  gets $file
  set drop ""
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set here [expr {$net eq "VSS" ? $volts - $supply : $supply - $volts}]
    if {$drop eq "" || $here > $drop} {
      set drop $here
      set worst $volts
    }
  }
  close $file
  if {$drop eq ""} {
    error "analyze_power_grid wrote no voltages for $net"
  }
  set pct [expr {100.0 * $drop / $supply}]
  puts $table [format "%-6s %10.3f %10.5f %8.2f %8.3f" $net $supply $worst [expr {1000 * $drop}] $pct]
  puts [format "FIGURE ir_domain_off_%s_pct %.3f" $net $pct]
  puts [format "FIGURE ir_domain_off_%s_mv %.2f" $net [expr {1000 * $drop}]]
  if {$pct > $limit_pct} {
    lappend failed [format "%s %.3f%% over %s%%" $net $pct $limit_pct]
  }
}
close $table

if {[llength $failed]} {
  puts "IR DOMAIN OFF FAIL: [join $failed {, }]"
} else {
  puts "IR DOMAIN OFF PASS: every net within $limit_pct% at the $corner corner"
}
