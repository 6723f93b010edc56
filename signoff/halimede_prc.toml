# halimede_prc, the top level

include = ["signoff/halimede_prc.limits.toml", "signoff/halimede_prc.power.toml", "signoff/halimede_prc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/halimede_prc/halimede_prc.v"
def = "build/halimede_prc/final/halimede_prc.def"
gds = "build/halimede_prc/final/halimede_prc.gds"

# Targets of release 1.4, against release 1.3's figures from its sign-off run at 2e0f98d
# (runs/halimede_prc_release_1_4.rst derives them). The hold buffers, at most 3,000 against 2,929, and the spare
# cells' share and distance are judged by make design-figures.

# Setup margin at least +20 ps (1.3: +37.0 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# Workload power of the whole design up at most 2.4 mW from 239.58 mW
[[goal]]
figure = "power_mw"
max = 242.0

# Cell area at most 1.3's 10,167.2 um2, plus the 78 spare groups' 161.5 um2, plus 0.5% of 10,167.2 um2
[[goal]]
figure = "cell_area_um2"
max = 10379.5

# CHAIN_MUTE runs
# design.json's bench already holds the twelve runs that a bench may take, so the mute runs form a second bench
# of the same top. make mute-bench gives their verdicts, in CI and in make signoff.
[[extra_bench]]
top = "halimede_tb"
timescale = "1ns/1ps"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x256.v", "tb/halimede_tb_pkg.sv",
         "tb/halimede_tb_traffic.sv", "tb/halimede_tb_feedback.sv", "tb/halimede_tb_tap.sv",
         "tb/halimede_tb_power.sv", "tb/halimede_tb.sv"]
plusargs = ["+test=mute_chains", "+test=mute_open", "+test=mute_map", "+test=mute_bypass", "+test=mute_reset",
            "+test=mute_first_cycle"]
