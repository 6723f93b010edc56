include = ["signoff/halimede_prc.limits.toml", "signoff/halimede_prc.power.toml"]
design = "design.json"

[files]
synth = "build/synth/halimede_prc/halimede_prc.v"
def = "build/halimede_prc/final/halimede_prc.def"
gds = "build/halimede_prc/final/halimede_prc.gds"

# Scan segments, lockup latches and the joins into the partitions' chains come from the layout flow.
# Only top ports can be listed as rewired. The partitions' scan_in pins take the end of a top segment, which
# carries a functional register when scan_en is 0, so they differ from the RTL until the chains leave them on
# their ports.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and the top segments of the chains are added by the layout flow, after synthesis"

# Lockup latches of the scan chains, one at each change of clock along a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1), placed by the flow where a chain changes clock"

# Block framing is read on stream 0 alone
[[allow]]
what = "unread_input"
names = ["stream1_first", "stream1_last", "stream1_kind", "stream2_first", "stream2_last", "stream2_kind",
         "stream3_first", "stream3_last", "stream3_kind"]
reason = "the streams present aligned blocks, and the ingress reads their framing on stream 0 alone (interface specification)"

# Memories, with the project's own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The hardened partition, placed four times
[[macro]]
name = "prc_partition"
lef = "build/prc_partition/views/prc_partition.lef"
gds = "build/prc_partition/final/prc_partition.gds"
lib = { slow = "build/prc_partition/views/prc_partition_slow.lib", typical = "build/prc_partition/views/prc_partition_typical.lib", fast = "build/prc_partition/views/prc_partition_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/halimede_prc/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/halimede_prc/bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halimede_prc/shift.sdc"]

# Port drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets in scan shift (10 ns clocks), from the interface specification
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["stream*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["chain*"]
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["fb_*"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
