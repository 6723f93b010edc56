# prc_partition, hardened once and placed four times

include = "signoff/prc_partition.limits.toml"
design = "designs/prc_partition.json"

[files]
synth = "build/synth/prc_partition/prc_partition.v"
def = "build/prc_partition/final/prc_partition.def"
gds = "build/prc_partition/final/prc_partition.gds"

# Targets of release 1.3, against release 1.2's figures from its sign-off run at 76129ca
# (runs/prc_partition_cause_1_3.rst). The hold buffers, at most 528 against 1,056, are counted by make
# design-figures.

# Workload power down from 65.04 mW
[[goal]]
figure = "power_mw"
max = 63.5

# Setup margin kept at release 1.2's +18.3 ps or near it
[[goal]]
figure = "setup_slack_ns"
min = 0.018

# Cell area no more than release 1.2's 5,480.97 um2
[[goal]]
figure = "cell_area_um2"
max = 5481

[[mode]]
name = "func"
sdc = ["constraints/prc_partition/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/prc_partition/bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_partition/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Both sides of every boundary register get half the period.
[[timing.port]]
name = ["*"]
modes = ["func", "bypass"]
input_ns = [0.0, 0.3545]
output_ns = [0.0, 0.3545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The flow swaps every flop for a scan flop and stitches four chains after the first placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"

[power]
workload = "test=workload"
