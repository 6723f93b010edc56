# halimede_prc, release 1.1: the per-chain transmit mute as an ECO on the routed top of release 1.0

include = ["signoff/halimede_prc.limits.toml", "signoff/halimede_prc.power.toml", "signoff/halimede_prc.common.toml"]
name = "halimede_prc-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/halimede_prc.v"
def = "build/eco/final/halimede_prc.def"
gds = "build/eco/final/halimede_prc.gds"

# Start: the last stage of the 1.0 top
[frozen]
start = "build/halimede_prc/final/halimede_prc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds cells in free sites and routes only the nets that it touches, so every cell of the 1.0 top stays where it was"

# Targets of the ECO, derived in its run record
# The edit needs 10 scan flops and 47 gates for the register and the egress mute, and one OR for each chain
# and select leaf net of the 1.0 egress trees (147), so 204 cells, with a quarter more for buffers.
[[goal]]
figure = "cells_added"
max = 255

[[goal]]
figure = "cells_moved"
max = 0

# About 300 nets touched by the edit (every new net, each select leaf net, and the scan, clock, enable and
# source nets that gain a pin), and as many again that the router rips up and routes again beside them
[[goal]]
figure = "nets_rerouted"
max = 720

# Runs of the mute
# A bench takes twelve runs at most and the 1.0 runs fill the ECO's, so the runs of release 1.1 form a second
# bench of the same top. make eco-bench runs them for their verdicts, in CI and in make signoff.
[[extra_bench]]
top = "halimede_tb"
timescale = "1ns/1ps"
files = ["build/eco/src/tb/models/fakeram_256x128.v", "build/eco/src/tb/models/fakeram7_256x256.v",
         "build/eco/src/tb/halimede_tb_pkg.sv", "build/eco/src/tb/halimede_tb_traffic.sv",
         "build/eco/src/tb/halimede_tb_feedback.sv", "build/eco/src/tb/halimede_tb_tap.sv",
         "build/eco/src/tb/halimede_tb_power.sv", "build/eco/src/tb/halimede_tb.sv"]
plusargs = ["+test=mute_chains", "+test=mute_open", "+test=mute_map", "+test=mute_bypass", "+test=mute_reset",
            "+test=mute_first_cycle"]
