# halimede_prc: settings shared by every stage

set design halimede_prc
set results build/halimede_prc
set netlist build/synth/halimede_prc/halimede_prc.v
set sdc constraints/halimede_prc/func.sdc
set partition_views build/prc_partition/views

# A stand-in netlist, abstract or SDC can be named from the environment while the real ones are not built.
if {[info exists ::env(TOP_NETLIST)]} {
  set netlist $::env(TOP_NETLIST)
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
if {[info exists ::env(TOP_SDC)]} {
  set sdc $::env(TOP_SDC)
}
file mkdir $results

set vts {LVT RVT SLVT}
set macros {fakeram7_256x256}

source flow/lib/design.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl

set_thread_count 4

# Cells the flow never adds
set dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*_R DFF*_SL DFFASRHQN* *_SL}

# Routing on M1-M7, M8 and M9 for supply only
# The partitions' abstracts block M1-M6 over them, so top nets cross a partition on M7 alone.
set min_layer M2
set max_layer M7
set min_clock_layer M4

# Fill after routing
# Each flavour has its own implant layer, so every flavour brings its own fillers.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}

# Partition abstract and timing views
proc read_partition_views {} {
  global partition_views
  if {[[ord::get_db] findMaster prc_partition] eq "NULL"} {
    read_lef $partition_views/prc_partition.lef
  }
  foreach corner {slow fast} {
    set view $partition_views/prc_partition_$corner.lib
    if {[file exists $view]} {
      read_liberty -corner $corner $view
    }
  }
}

# Instances by name, with the netlist's escapes taken out, so patterns read as the RTL hierarchy
proc find_insts {pattern} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} { set inst } else continue
  }
}
