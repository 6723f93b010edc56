# Synthesis of one level with gatesyn, called from tools.mk:
#   gatesyn tools/synth.tcl top TOP out DIR sdc FILE files {FILES} [blackbox MODULE] [blackbox_lib LIB]

set options [dict merge {blackbox {} blackbox_lib {} threads 4} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set_thread_count [dict get $options threads]

# Slow corner, flops from the first Vt
# ICGx1 and AND2x2 come from RVT because the RTL instantiates them by name.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}

# Macros last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib
foreach view [dict get $options blackbox_lib] {
  read_liberty $view
}

# Cells left out
# SDFH flops come in by the scan swap after the floorplan, and DFFHQx4 has no scan twin. DFFASRHQNx1 stays
# free for the registers with an asynchronous reset, which are the two stages of each reset synchronizer and
# the TAP's controller, instruction register and run bit, and is checked after mapping.
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*_R DFF*_SL}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# SLVT is limited to 28% of instances, so its leakage is priced well above the default.
# Synthesis aims at 93% of each period (659 ps for clk_bb): at the full period it spends every spare picosecond
# on area, and the routed partition was left with 0.4 ps. The 50 ps kept here are for what layout loses.
set_layout_estimate -figures {leak_price 0.3 aim 0.93}

# Registers as written
# Registers keep their names and polarity so the equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module [dict get $options blackbox] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}[dict get $options files]
link_design $top

read_sdc -read_dir /opt/signoff [dict get $options sdc]

synthesize -effort medium

# Asynchronous-reset flops
# The flop has no scan twin, so any use outside a reset synchronizer's two stages and the TAP's registers that
# stay off the chains stops the run.
set async_reset_names {^u_tap\.(state|ir_shift|instruction)\[[0-3]\]\$_DFFE?_PP[01]P?_$|^u_tap\.mbist_run\$_DFFE_PP0P_$}
foreach cell [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"] {
  set name [get_full_name $cell]
  if {![string match {*sync.stage[12]$_DFF_PN0_} $name] && ![regexp $async_reset_names $name]} {
    error "$name is mapped to [get_property $cell ref_name] outside a reset synchronizer and the TAP"
  }
}

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 20 > $out/estimate.txt
write_register_record $out/registers.tsv
