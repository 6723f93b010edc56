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
