# prc_partition, hardened once and placed four times

include = "signoff/prc_partition.limits.toml"
design = "designs/prc_partition.json"

[files]
synth = "build/synth/prc_partition/prc_partition.v"
def = "build/prc_partition/final/prc_partition.def"
gds = "build/prc_partition/final/prc_partition.gds"

# Targets of release 1.4, against release 1.3's figures from its sign-off run at 2e0f98d
# (runs/prc_partition_release_1_4.rst derives them). The spare cells add leakage and area and move placement a
# little. The hold buffers, at most 528 against 114, and the spare cells' share and distance are judged by make
# design-figures.

# Workload power up at most 0.5 mW from 45.27 mW
[[goal]]
figure = "power_mw"
max = 45.8

# Setup margin kept at +18 ps (1.3: +20.0 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.018

# Cell area at most 1.3's 5,395.1 um2, plus the 32 spare groups' 66.3 um2, plus 0.5% of 5,395.1 um2
[[goal]]
figure = "cell_area_um2"
max = 5488.4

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
