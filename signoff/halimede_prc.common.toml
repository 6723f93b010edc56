# halimede_prc: the top's settings apart from the limits, the design and the built files

# Scan segments, lockup latches and port buffers come from the layout flow. Each partition's scan_in pins
# stay on their ports behind a buffer, as in the RTL. Only scan_out is rewired: it takes the end of a top
# segment instead of its clamp.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and the top segments of the chains are added by the layout flow, after synthesis, between each partition's clamped scan output and scan_out"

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

# Clock-domain crossings
# clk_bb, clk_fb and tck are asynchronous to each other. Every entry names exactly the registers of one
# structure of the interface specification, section Clock-domain crossings.

# Power handshake
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sleep", "pwr_good", "pwr_off_ack"]
to = ["u_power_seq.u_pwr_sync.stage1"]
reason = "asynchronous handshake levels, each bit through its own two-flop synchronizer on clk_bb (interface specification, sections Power handshake and Synchronizers)"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_bb_n"]
to = ["u_rst_bb_sync.stage1", "u_rst_bb_sync.stage2", "u_fb_fifo.u_rd_pin_sync.stage1", "u_fb_fifo.u_rd_pin_sync.stage2"]
modes = ["func", "bypass"]
reason = "rst_bb_n asserts asynchronously and is released through its reset synchronizers on clk_bb and, for the FIFO's write side, on clk_fb (interface specification, section Reset synchronizers)"

[[crossing]]
scheme = "reset"
from = ["rst_fb_n"]
to = ["u_rst_fb_sync.stage1", "u_rst_fb_sync.stage2", "u_fb_fifo.u_wr_pin_sync.stage1", "u_fb_fifo.u_wr_pin_sync.stage2"]
modes = ["func", "bypass"]
reason = "rst_fb_n asserts asynchronously and is released through its reset synchronizers on clk_fb and, for the FIFO's read side, on clk_bb (interface specification, section Reset synchronizers)"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_reset_sync.stage1", "u_tap.u_reset_sync.stage2"]
modes = ["func", "bypass"]
reason = "trst_n asserts asynchronously and is released through the TAP's reset synchronizer on tck (interface specification, sections TAP and Reset synchronizers)"

# Feedback FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_fb_fifo.wr_gray"]
to = ["u_fb_fifo.u_wr_gray_sync.stage1"]
gated_by = ["u_fb_fifo.rd_hold", "u_fb_fifo.rd_bridge", "u_fb_fifo.u_wr_hold_sync.stage2", "u_fb_fifo.u_wr_echo_sync.stage2"]
reason = "Gray-coded write pointer, one bit change per write, each bit through a two-flop synchronizer on clk_bb, reset by the read side's clear (its hold and bridge bits and the synchronized hold and echo of the write side) (interface specification, section Feedback FIFO)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_fifo.rd_gray"]
to = ["u_fb_fifo.u_rd_gray_sync.stage1"]
gated_by = ["u_fb_fifo.wr_hold", "u_fb_fifo.wr_bridge", "u_fb_fifo.u_rd_hold_sync.stage2", "u_fb_fifo.u_rd_echo_sync.stage2"]
reason = "Gray-coded read pointer, one bit change per read, each bit through a two-flop synchronizer on clk_fb, reset by the write side's clear (its hold and bridge bits and the synchronized hold and echo of the read side) (interface specification, section Feedback FIFO)"

# Feedback FIFO reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_fb_fifo.wr_hold", "u_fb_fifo.wr_echo"]
to = ["u_fb_fifo.u_wr_hold_sync.stage1", "u_fb_fifo.u_wr_echo_sync.stage1"]
reason = "the write side's hold and echo levels of the FIFO reset handshake, each through a two-flop synchronizer on clk_bb (interface specification, section Feedback FIFO)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_fifo.rd_hold", "u_fb_fifo.rd_echo"]
to = ["u_fb_fifo.u_rd_hold_sync.stage1", "u_fb_fifo.u_rd_echo_sync.stage1"]
reason = "the read side's hold and echo levels of the FIFO reset handshake, each through a two-flop synchronizer on clk_fb (interface specification, section Feedback FIFO)"

# Feedback FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_fb_fifo.slot[*].word"]
to = ["u_fb_parser.word", "u_fb_parser.last"]
reason = "FIFO entries on clk_fb, selected by the read pointer and used by the parser only while the synchronized write pointer shows the entry written, so an entry is still for at least two clk_bb edges before it is used (interface specification, section Feedback FIFO)"

# MBIST run bit and results
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run"]
to = ["u_mbist.u_run_sync.stage1"]
reason = "the MBIST run bit, a tck level held for the whole test, through a two-flop synchronizer on clk_bb (interface specification, section MBIST run and results)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q", "u_mbist.fail_q"]
to = ["u_mbist.u_result_sync.stage1"]
reason = "done and fail of each memory group change one bit per clk_bb cycle, so each bit passes its own two-flop synchronizer on tck and the pair reads old or new (interface specification, section MBIST run and results)"

# Status snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_status.flag"]
to = ["u_status.u_flag_sync.stage1"]
reason = "the snapshot's copy flag, toggled on clk_bb with every copy, through a two-flop synchronizer on tck (interface specification, section Status snapshot)"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.ack"]
to = ["u_status.u_ack_sync.stage1"]
reason = "the snapshot's acknowledge, the tck copy of the flag, through a two-flop synchronizer on clk_bb (interface specification, section Status snapshot)"

[[crossing]]
scheme = "qualified"
from = ["u_status.held"]
to = ["u_status.image"]
reason = "held data: the clk_bb side loads held only with a flag toggle and not again until the acknowledge of that toggle is back, and the tck side loads image through a clock gate opened by the synchronized flag (interface specification, section Status snapshot)"

# Scan inputs at the head of each chain
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part0.scan_in", "u_part1.scan_in", "u_part2.scan_in", "u_part3.scan_in"]
modes = ["func", "bypass"]
reason = "each scan_in goes through its port buffer to a partition's scan_in pin, which only the SI pin of that chain's first flop reads, and scan_en = 0 deselects it in this mode (specification, section Scan)"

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
