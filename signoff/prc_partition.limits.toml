# prc_partition, the switched partition placed four times: limits of the specification

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 63,000 placed instances
cells = 126000

# this level's share of the 2.4% (3% at 1.25 times peak-workload power)
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# active SRAM power
[power]
macro_mw.fakeram_256x128 = 4.0

# clocks
[[timing.clock]]
name = ["clk_bb"]
modes = ["func", "bypass"]
period_ns = 0.709

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# outline at RTL freeze: 63% utilization on the 170.10 x 130.14 um core, die 172.26 x 132.30 um
[[goal]]
figure = "die_area_um2"
max = 22800
