# halimede_prc, the always-on top level: limits of the specification

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 38,000 placed instances
cells = 76000

# 3% at 1.25 times peak-workload power is 2.4% at the workload's power,
# shared between the levels: 2.0% here and 0.4% inside the partition
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# active SRAM power
[power]
macro_mw.fakeram7_256x256 = 6.0

# clocks
[[timing.clock]]
name = ["clk_bb"]
modes = ["func", "bypass"]
period_ns = 0.709

[[timing.clock]]
name = ["clk_fb"]
modes = ["func", "bypass"]
period_ns = 2.0

[[timing.clock]]
name = ["tck"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# port budgets
[[timing.port]]
name = ["stream*"]
modes = ["func", "bypass"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["chain*"]
modes = ["func", "bypass"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["fb_*"]
modes = ["func", "bypass"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["tdi", "tms", "tdo"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# throughput: LANES/4 bins per cycle per stream, LANES from 5 to 12
[[goal]]
figure = "bench_lanes"
min = 5
max = 12

[[goal]]
figure = "bench_bins_per_kcycle"
min = 1250

[[goal]]
figure = "bins_per_kcycle_per_lane"
value = "bench_bins_per_kcycle / bench_lanes"
min = 247.5

# fixed latency of at most 16 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# a full precoder set within 40,000 cycles
[[goal]]
figure = "bench_max_set_cycles"
max = 40000

# outline at RTL freeze: the partitions 2x2 with a 10.4 um channel about a 120 um spine, die 357.70 x 386.91 um
[[goal]]
figure = "die_area_um2"
max = 138500
