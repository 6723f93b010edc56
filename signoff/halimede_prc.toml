# halimede_prc, the top level

include = ["signoff/halimede_prc.limits.toml", "signoff/halimede_prc.power.toml", "signoff/halimede_prc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/halimede_prc/halimede_prc.v"
def = "build/halimede_prc/final/halimede_prc.def"
gds = "build/halimede_prc/final/halimede_prc.gds"

# Targets of release 1.2, and release 1.3's power

# Setup margin up from +9.4 ps at release 1.1, which a small change could lose
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# Workload power of the whole design down from 318.03 mW at release 1.2 (runs/prc_partition_cause_1_3.rst)
[[goal]]
figure = "power_mw"
max = 314.0

# Cell area down from 10,495.7 um2 at release 1.1
[[goal]]
figure = "cell_area_um2"
max = 10300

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
