# prc_partition: settings shared by every stage

set design prc_partition
set results build/prc_partition
set netlist build/synth/prc_partition/prc_partition.v
set sdc constraints/prc_partition/func.sdc
file mkdir $results

set vts {LVT RVT SLVT}
set macros {fakeram_256x128}

source flow/lib/design.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl

set_thread_count 4

# Cells the flow never adds
# Scan flops come in only through the swap, and SLVT is left to synthesis to hold its share under 28%.
set dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*_R DFF*_SL DFFASRHQN* *_SL}

# Routing on M1-M6
set min_layer M2
set max_layer M6
set min_clock_layer M4

# Fill after routing
# Each flavour has its own implant layer, so every flavour brings its own fillers.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
