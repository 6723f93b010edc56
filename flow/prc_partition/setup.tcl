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

# Repair with the delay cells
# The platform bars every cell named *xp*, the hold buffers HB1xp67 to HB4xp67 among them. Hold repair may use
# them, where one cell covers what took two or three BUFx2; slew and setup repair may not, because they took
# them for buffers on long wires. The ports' own buffers and nets are held meanwhile, so that hold repair does
# not turn a port buffer into a delay cell or put one between a port and its buffer.
set delay_cells {HB?xp67_ASAP7_75t_L HB?xp67_ASAP7_75t_R}

# Nets between a port and its own buffer; a port without one (scan_in) stays open to hold repair.
proc port_nets {} {
  set nets {}
  foreach net [get_nets -quiet -of_objects [get_ports -quiet -filter "direction == input || direction == output"]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[string match {input*} [get_full_name $pin]] || [string match {output*} [get_full_name $pin]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc free_delay_cells {} {
  global delay_cells
  set_dont_touch [get_cells -quiet {input* output*}]
  set_dont_touch [port_nets]
  unset_dont_use $delay_cells
}

proc bar_delay_cells {} {
  global dont_use
  set_dont_use $dont_use
  unset_dont_touch [get_cells -quiet {input* output*}]
  unset_dont_touch [port_nets]
}

# Power in the steps' prices
# Where the place-and-route tool can price power in placement and repair, the hook that POWER_PRICE_HOOK names
# (tools/tools.mk) turns that on. It holds for the session only, so each stage from placement to routing calls
# this after reading its design. Without the hook the stages run as before.
proc price_power {} {
  if {[info exists ::env(POWER_PRICE_HOOK)] && $::env(POWER_PRICE_HOOK) ne ""} {
    source $::env(POWER_PRICE_HOOK)
  }
}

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
