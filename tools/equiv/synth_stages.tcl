# tools/synth.tcl as the flow runs it, with the inner stages kept for eqcheck:
#   gatesyn tools/equiv/synth_stages.tcl stages DIR top TOP out DIR sdc FILE files {FILES} ...
# The stages do not change the netlist, so the netlist written here matches the flow's byte for byte.

rename synthesize synthesize_as_flow
proc synthesize {args} {
  synthesize_as_flow {*}$args -stages [dict get $::argv stages]
}

source tools/synth.tcl
