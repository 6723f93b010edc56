==========================
halimede-prc design review
==========================

Before design work began, the plan was reviewed by working concrete cases through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every finding came with a failing case and was fixed in the
plan. A second review of the plan, made in the same way, found six more cases. Later changes to the
architecture get the same review and a row here (C1 and A1 to A4). Faults found in the
RTL after the plan review, and that changed the design, are rows F1 to F11. Release
1.1 adds a transmit mute per chain as an ECO on the routed top of release 1.0. Its review, made in the
same way, worked the cases of rows M1 to M9 through the change, and a case that passes without a fault
has the severity none. Release 1.2 rebuilds the top with a new clock plan (specification, section Clock
tree), and its review worked the cases of rows K1 to K13 through that plan. Release 1.3 rebuilds the
partition with a new clock plan and gates its SRAM clocks (specification, sections Clock tree: Partition,
Clock gating and Workload power). One reviewer, who read only the requirements and that plan, found the
cases of rows P1 to P22. Release 1.4 adds spare cells at both levels (specification, section Spare
cells). One reviewer, who read only the requirements and that plan, found the cases of rows S1 to S20.

The table keeps each case, how serious it is, what was done about it, and the testbench run or the
project's own check that covers it. Bench runs of the top-level testbench are named by their plusarg,
the project's checks by their make target, and the unit benches of the RTL by their folder under
tests/unit.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - At LANES 10 and full rate, vector 1 puts 4 products in cycle 1, 10 in cycle 2 and 2 in cycle
       3. With a one-edge schedule stage some bins left after 13 edges and others after 14. At LANES
       5 to 7 a vector spans four cycles, at LANES 8 and 12 two.
     - serious
     - Schedule stage of 1, 2 or 3 edges by LANES, fixed latency 13, 14 or 15 (14 at LANES 10, with 2
       in reserve), pass-through line matched, credit gate of 16 + LANES - 1 credits kept across
       blocks. The specification tabulates latency against LANES.
     - +test=workload (latency of every bin at full rate, maximum at most 16, spread 0; it measures
       13 at LANES 12), +test=blocks, tests/unit/part (schedule check of every gate and scheduler
       state for LANES 5 to 12, and the partition bench at LANES 5, 8, 10 and 12)
   * - R2
     - At LANES 10, in cycle 1 lanes 0 to 5 still work on group n while lanes 6 to 9 start group n+1.
       Loading group n+1 into the only 384-bit fan-out register overwrote group n, so rows 2 and 3 of
       group n used the wrong matrix.
     - serious
     - The fan-out stage holds two groups' matrices and vectors (768 + 192 bits), every lane selects
       its own, and a row split across cycles carries its partial sum.
     - +test=workload, with a different random precoder per group and every bin checked against the
       model, tests/unit/part
   * - R3
     - The CSI SRAMs are single-port. A record lands about every 45 clk_bb cycles, unrelated to the
       engine's reads, so a write and a read meet in one cycle. Either group 40 was built from a word
       of record 17, or record 17 was lost.
     - serious
     - The parser writes the whole record to both SRAMs in one cycle and always wins, and the engine
       retries its read in the next cycle. Stated in the interface specification.
     - +test=csi_race, tests/unit/zf
   * - R4
     - Chain ready sampled at the start of a block belongs to the previous block, whose beats are still
       14 cycles from the output, so the check proved nothing between back-to-back blocks.
     - minor
     - Chain ready must stay high while the block operates. A beat presented while it is low is
       dropped, counted and flagged (sticky), and acceptance and latency do not change.
     - +test=chain_ready
   * - R5
     - With VDD_PRC off, the top's return register captured the raw partition outputs (396 flops) one
       edge before the clamp, so the four-state simulation showed top flops at X.
     - serious
     - An AND clamp between every partition output pin (scan outputs included) and the top's first
       register.
     - make iso-sim (the four-state isolation simulation), and make iso-sim-fail, which must fail
       with one clamp enable tied high
   * - R6
     - The sequencer's flops were on the scan chains. Shifting ones set isolation and clamped every
       partition scan_out to 0, and shifting 0101 toggled pwr_off_req to the power controller at
       50 MHz.
     - serious
     - test_mode forces isolation off, pwr_off_req low and the partition reset released. VDD_PRC is on
       during every scan test.
     - make scan-shift-part and scan-shift-top, with all-ones and alternating patterns and
       pwr_off_req checked low, and scan-shift-top-fail, which must fail with the isolation forcing
       gate seeing test_mode low; tests/unit/ctrl (power sequencer in test mode)
   * - R7
     - scan_en and test_mode registered at the partition boundary either left shift in the middle of
       a chain (if the register was scanned) or lagged the top by two cycles (if not), so the
       partition's chains never loaded.
     - serious
     - Both are unregistered buffer trees at every level, timed at the shift clock.
     - make scan-shift-part and scan-shift-top, through every top chain and its partition segment
       on the layout netlists
   * - R8
     - tck runs at 20 ns in shift while the chains shift at 10 ns. A scanned TAP flop takes every
       second bit, so the partition receives 1111 for 0101.
     - serious
     - The TAP controller and its registers stay off the chains, with the reason written down.
     - make check-floorplan (chain membership), make scan-shift-top
   * - R9
     - After power-up the swap waited for the first data block, and that block itself still went
       through the bypass. With only training blocks arriving, power-up never completed.
     - minor
     - The reload swap takes effect as soon as the last write has landed.
     - +test=power (power-up with only training blocks), tests/unit/ctrl
   * - R10
     - The partition was sized as 63,000 x 0.13 um2 at exactly 63%, but placement and routing add 8 to
       24% of cell area and about 4,000 hold buffers on the SRAM inputs, which gives 65 to 70%.
       LANES was also to be set from the synthesized count, while 63,000 is a placed count.
     - serious
     - Partition about 190 x 156 um and die about 390 x 404 um, utilization measured on the routed
       partition, LANES set from the placed count. The routed partition later set the frozen outline
       of 172.26 x 132.30 um (63.3%). With the spine raised to 120.15 um for routing, the die is
       357.70 x 386.91 um (see A1).
     - make check-floorplan on the routed partition, and the run record "prc_partition: outline at
       63% utilization"
   * - R11
     - On the 50 um bump grid split between two rails, an estimate scaled from the kit gives about 2.6%
       drop at the top for 1.6 W/mm2, above the 1.8% share it had, while the SRAM row alone draws
       2.85 W/mm2.
     - serious (estimate)
     - Split 2.0% at the top and 0.4% in the partition (2.4% at workload power, 3% at 1.25 times),
       straps over the SRAM row, and an early top IR run with the SRAM powers before the bump map is
       fixed.
     - sign-off IR drop at both levels with the bumps as sources (0.22% in the partition, and at the
       top 1.83% on VSS, its worst rail, in the make signoff run at ab1b29a), make ir-domain-off (the
       top with the domain off, 0.798% on VDD in the same run), and make ir-domain-off-fail, which
       must fail with the limit at half the measured drop
   * - R12
     - Streams 0 to 2 present beat n at cycle t and stream 3 at t+3. Counted from the first stream,
       the latency becomes 17 and varies with the skew.
     - minor
     - The streams must be aligned. If they are not, early beats wait with ready low and the latency
       counts from the last stream's acceptance.
     - +test=skew
   * - R13
     - The kit's SRAM models OR each write into the old word and drive X when not enabled, so a
       rewritten shadow bank reads wrong in the project's own simulations.
     - serious
     - Both macros are simulated with the project's own behavioural models, which behave as the
       macros are specified.
     - +test=swap (rewritten coefficient words), +test=tap (MBIST of every SRAM), tests/unit/part
   * - S1
     - Power-down ended on pwr_off_ack = 1 alone. If the controller acknowledges while pwr_good is
       still 1 and pwr_sleep then falls, the sequencer drops pwr_off_req, sees the old pwr_good = 1
       and releases the partition reset 16 cycles later into a rail that is still off. The reload
       writes into unpowered SRAMs and is swapped in as a good set.
     - serious
     - Power-down ends only with pwr_off_ack = 1 and pwr_good = 0. Power-up waits for
       pwr_off_ack = 0 and only then for pwr_good = 1.
     - +test=power (stale pwr_good), tests/unit/ctrl (stale pwr_good on both edges, sleep withdrawn
       in every state)
   * - S2
     - After rst_bb_n alone in the middle of traffic, active_bank was 0 although only bank 1 held a
       set, and the plan did not say whether isolation comes out of reset on or off. The next data
       block was precoded with an old or unwritten bank, and with the rail off, X reached the return
       registers.
     - serious
     - The sequencer leaves reset isolated and in bypass, then runs the power-up sequence from the
       power-good check, with the partition reset and a full reload from the CSI store.
     - +test=reset_bb, tests/unit/ctrl (reset with the rail on)
   * - S3
     - Power-down waits for a block boundary, but the ports had no end-of-block mark, so the only
       boundary visible was the next _first. After a 256-beat block followed by idle streams no
       _first came, and power-down never started. Switching at once instead would have sent half a
       block precoded and half through the bypass.
     - serious
     - _last on the streams and the chains. A boundary is the point after an accepted _last, or any
       time no block is open.
     - +test=power (sleep requested with no block open and in the middle of a block)
   * - S4
     - A set finished while only training blocks arrived and waited for its swap. A new compute
       command started rewriting the same shadow bank, and a data block that began while group 100
       was being written swapped in a bank of 100 new and 156 old precoders.
     - serious
     - set_ready is cleared before the first write of a new set, and a swap happens only while it is
       set.
     - +test=swap
   * - S5
     - rst_bb_n alone in the middle of a 17-word CSI record emptied the FIFO. The sender went on with
       words 9 to 17, the parser took word 9 (a channel value) as a header, and with 0x2 in its top
       four bits wrote a configuration register with channel data.
     - serious
     - A packet-open flag in the clk_fb domain, cleared only by rst_fb_n. After a clk_bb reset in an
       open packet, the front end discards words through fb_last.
     - +test=reset_fb (rst_fb_n alone and rst_bb_n alone in the middle of a packet), tests/unit/ctrl
       (feedback and FIFO benches)
   * - S6
     - Partition outputs float while VDD_PRC is off. With the clamp written as ordinary logic,
       synthesis could merge it with the gather's source select into one complex gate, and repair
       could put a buffer on the floating net in front of it, so a floating input reached cells other
       than the clamp.
     - serious
     - A preserved AND2 cell behind the wrapper ``prc_clamp``, connected directly to the partition pin,
       the pin-to-clamp nets marked dont_touch, and a netlist check that each partition output drives
       only its clamp.
     - make check-clamps on the top's netlist, and make check-clamps-fail, which must fail on a
       clamp merged into another gate or with a tied enable; make iso-sim
   * - C1
     - Architecture change: _last added to the four streams and the four chains (the fix of S3). It
       must hold for a one-beat block, which has _first and _last on the same beat, for a 256-beat
       block, and for a sleep request with or without an open block.
     - change
     - _last travels with its beat through the ingress and the pass-through line and leaves on the
       chains with it. The partition ports are unchanged, and the west and east edges gain four pins
       each (408 signal pins each).
     - +test=blocks (sizes 4 to 1,024 bins), +test=power
   * - A1
     - Architecture change: LANES set from the counts. At LANES 10 the partition synthesized to 30,083
       cells and placed 32,560, about half the estimate of 63,000 from which LANES and the outline
       were to be set. Even LANES 12 gives 32,894 at synthesis and 35,336 placed, so no LANES in the
       range comes near the estimate, and the planned 190 x 156 um core routed at 47.1% against 63%.
     - change
     - LANES 12, the nearest, with SCHED_EDGES 1, LATENCY 13, PART_DEPTH 9, CREDIT_CAP 27 and 3 bins
       per cycle per stream (4.23 Gbins/s). The miss of the estimate is reported and stands. The
       outline was set again from the routed area (172.26 x 132.30 um, 63.3%).
     - +test=workload (FIGURE lanes 12, 3,000 bins per 1,000 cycles, latency 13, and STATUS LANES and
       LATENCY compared with the measured latency), tests/unit/part at LANES 12, make check-floorplan
   * - A2
     - Architecture change: stream ready made a register. The first top placement missed by 100.9 ps
       on stream3_ready (logic after a far register) and by 49.4 ps from stream0_first into the credit.
       A registered ready has to be decided a cycle ahead, and deciding it from the credit of the
       current cycle alone is wrong: at LANES 12 with c = 23 and a group leaving, c' = 19 allows a
       group, but if the group completing now leaves next cycle the credit then is 15, and a third data
       group completing in that cycle would leave below 16.
     - change
     - The credit is counted as a group leaves. The gate gives two look-ahead tests, c' at least
       16 - LANES when no data group leaves next cycle and at least 32 - LANES when one does, and the
       ingress picks the one that applies. Every group waits for credit, which costs at most one
       cycle at a training block after a data block. Ready falls with the reset pin.
     - the credit gate's assertion in every bench run, +test=workload, +test=blocks, +test=skew,
       +test=reset_bb, tests/unit/top (smoke test of the assembled top), tests/unit/part (gate and
       scheduler with the pattern one cycle later)
   * - A3
     - Architecture change: the partition's rst_n registered at the pin. Straight from the pin, rst_n
       fanned out to about 400 flops within the half period left inside the boundary. With the
       register, a vector or coefficient write in the first cycle after rst_n rises is ignored.
     - change
     - Register at the pin, so the partition accepts vectors and writes from the second cycle after
       rst_n rises. The top sends none that early: the reload's first write comes about 230 cycles
       after its start, and vectors only after isolation is released.
     - tests/unit/part (partition reset in mid-traffic, with a vector in the second cycle after the
       release), +test=power, +test=reset_bb
   * - A4
     - Architecture change: the state after MBIST. March C- ends with a read of zeros, so every SRAM
       holds zeros after the test. The functional path returns as soon as the run bit is cleared, and
       a set that was ready before the test still swaps at the next data block, so data blocks come
       out as zeros on every chain. The plan had kept the pass-through path until a new set.
     - change
     - No change to the RTL. The specification states the outcome: data blocks are precoded to zero
       until the host has rewritten all CSI records, sent a compute command and a data block has
       swapped the new set in.
     - +test=tap (MBIST of every SRAM, then traffic, with every data block expected as zeros until
       the new set is swapped in)
   * - F1
     - +test=blocks sent full-scale data, and Q came out as -513 for 2047. The square of
       -2048 - 2048j has an imaginary part of 2^23, which wrapped in the 24-bit lane product, and
       four such products overflowed the 26-bit row sum.
     - serious
     - Lane products of 25 bits and row sums of 27 bits.
     - +test=blocks, tests/unit/part (one bin in eight is -2048 - 2048j, and the previous RTL fails on
       1,001 vectors)
   * - F2
     - A sleep request withdrawn while pwr_off_req waited for its acknowledge dropped the request at
       once. The sequencer could then see pwr_off_ack still at 0 and a pwr_good that was about to
       fall, and reload into a rail that was going down.
     - serious
     - Once pwr_off_req has risen, power-down completes with pwr_off_ack = 1 and pwr_good = 0, and
       power-up follows from OFF.
     - tests/unit/ctrl (the request is held after the withdrawal, and the previous RTL fails),
       +test=power (sleep withdrawn after the acknowledge with pwr_good still 1)
   * - F3
     - tdo came from a tck flop with a synchronous reset, so a trst_n pulse shorter than a tck period
       left it at its last value, or at X after power-up, instead of 0.
     - minor
     - tdo is gated by the synchronized trst_n, which asserts at once.
     - tests/unit/ctrl (TAP bench, tdo during a 5 ns pulse), +test=tap (tdo during trst_n)
   * - F4
     - A run bit left at 1 through a clk_bb reset restarted MBIST during power-up. The test took the
       CSI store, and the reload waited for it until the host cleared the bit, so power-up did not
       complete.
     - serious
     - A test starts only while the sequencer is in ON, so power-up completes first.
     - tests/unit/ctrl (TAP bench requests MBIST with the domain off, and the previous RTL fails)
   * - F5
     - Sign-off of the top: ``fail port_skew/func/SS/clk_bb: 0.044637 ns (at most 0.03545),
       u_rst_bb_sync.stage2$_DFF_PN0_/CLK at 0.5714, mean 0.5268; 1 of 805 port registers over``.
       Stream ready was ready_q AND the synchronized reset, so the synchronizer's second stage, whose
       clock arrives 45 ps after the mean, counted as a port register of the streams.
     - serious
     - Stream ready is the ingress's ready register alone. The synchronized reset clears it in its D
       logic, so it falls at the first edge after rst_bb_n falls, and the rest of the ingress takes the
       reset through a copy one edge later, so a beat admitted at that edge is taken by running logic
       and then lost. The release timing is unchanged.
     - +test=reset_bb (ready must be 0 from the second edge of the reset, and a beat is accepted
       within 4 cycles of the release, and the ready register without its reset fails), +test=reset_fb
   * - F6
     - The reset synchronizers' test bypass was a multiplexer, which synthesis merged into the reset
       logic behind it, so case analysis on test_mode = 0 could not cut the reset pins' paths, and the
       functional and bypass constraints needed a false path from rst_bb_n, rst_fb_n and trst_n to
       every data pin and output.
     - minor
     - The pin passes a kept AND2 cell with test_mode, whose output is constant under test_mode = 0.
       The false path is gone from both mode constraints.
     - Static timing of the synthesized top with each mode's constraints (the pins reach only the
       synchronizer stages and the AND cells' inputs, and 851 data pins and outputs once the
       test_mode case is removed), +test=tap (trst_n with test_mode at 1 must select IDCODE, and the
       AND cell's pin input tied to 1 fails), +test=reset_bb, +test=reset_fb
   * - F7
     - Sign-off of the top: ``fail setup/func/SS: -0.016288 ns (at least 0),
       u_csi_store.u_csi_lo.u_macro/rd_out[202] to u_mbist.u_march.fail$_SDFFE_PP0P_/D; 16 of 30553
       endpoints miss``. The CSI SRAM's read data went through the all-0 and all-1 reduction into the
       fail flop in one cycle.
     - serious
     - The MBIST control registers the CSI read data behind a clock gate that runs only during the
       test, and its March C- engine compares with a read latency of two.
     - +test=tap (no group done at 2,330 cycles, all done and none failed at 2,830)
   * - F8
     - rst_bb_n falls 300 ps before a clk_fb edge at which a sender that reads fb_ready 600 ps early
       gives the data word of a SPATIAL_MAP write. fb_ready fell at the pin, so the sender counted the
       word as sent and the packet tracker did not, and the CHAIN_MUTE write after the reset was
       discarded as the rest of the old packet.
     - serious
     - fb_ready is a register in every state, and the packet tracker follows every word taken while it
       shows 1, including one that the reset loses.
     - +test=reset_fb
   * - F9
     - rst_bb_n after pwr_off_req has risen and before the controller has answered. Power-up took the
       pwr_good = 1 that the answer then withdrew, and the sequencer reached ON without a partition
       reset after the rail came back.
     - serious
     - A fall of pwr_good outside a power-down isolates the partitions and starts power-up again, and
       a fall during the reload holds the partitions in reset until the reload has ended, and power-up
       then starts again.
     - +test=reset_bb
   * - F10
     - trst_n held low from power-up with tck stopped. The MBIST run bit kept its power-up value and
       started a memory test in ON that nothing ended.
     - serious
     - trst_n clears the TAP's controller, instruction register and run bit asynchronously.
     - +test=workload, +test=blocks and +test=skew (trst_n low, tck stopped)
   * - F11
     - STATUS captured 60 to 200 clk_bb cycles after a STATUS_CLEAR. The copy showed the fb error
       counter cleared and the drop counters and overrun flags not yet cleared.
     - minor
     - The three fields clear at the same edge, and the copy for the clear is taken after it.
     - +test=chain_ready
   * - M1
     - Architecture change, release 1.1: a transmit mute per chain. When the RF control disables a
       chain (calibration, a thermal limit, single-antenna operation), the block must send zeros on
       that chain while the other three go on, with valid, first, last, kind, the latency of 13,
       acceptance, drop counting and the overrun flag exactly as in release 1.0.
     - change
     - CHAIN_MUTE at address 0x04, bits [3:0], reset 0 on rst_bb_n, written by a configuration packet
       and not readable. The gather zeros all 96 data bits of a muted chain for whole blocks, through
       one more term of the egress data register's synchronous reset. The RTL change is a patch on a
       copy of the 1.0 sources. The ECO adds it to the routed 1.0 top from plain cells and ten scan
       flops, no 1.0 cell moves, and no port changes.
     - +test=mute_chains (each chain muted and unmuted in mid-traffic with data and training blocks),
       the ECO's equivalence proof of its netlist against the patched RTL, the ECO's sign-off run
   * - M2
     - A write that lands while a block is open. CHAIN_MUTE[2] is set while beat 100 of a 256-beat
       data block is on its way. Taken from the register at every beat, the mute would send 100
       precoded beats and 156 zero beats on chain 2, a block that the IFFT can neither use nor
       recognize as muted.
     - serious
     - The egress reads CHAIN_MUTE[m] in the cycle before the edge at which its register loads a
       block's first beat, and holds that value in a register per chain up to the block's last beat.
       A write at that edge or later takes effect from the chain's next block. The interface
       specification gives the rule to the edge.
     - +test=mute_open, +test=mute_chains
   * - M3
     - A block that starts without _first. After a muted block on chain 0 ends with _last, CHAIN_MUTE
       is cleared and the next block starts without _first, which the ingress accepts as a block
       start. The same happens when the sender resumes in the middle of a block after rst_bb_n. With
       the mute taken only at a beat with _first, the old block's mute, or the reset value of the hold
       register, would run on through the new block, up to 256 beats.
     - serious
     - The egress keeps a block-open flag of its own from the line's valid and last. A block starts
       there, as at the ingress, with a beat that is first or that comes while no block is open, and
       every such beat reads CHAIN_MUTE again.
     - +test=mute_reset, +test=mute_first_cycle
   * - M4
     - Mute with SPATIAL_MAP. With SPATIAL_MAP = 0xD8 (chain 1 takes stream 2, chain 2 takes stream 1)
       and CHAIN_MUTE = 0x2, a training block must leave chain 1 at zero and send stream 1 on chain 2.
       A mute applied to the streams ahead of the map would zero stream 1 on chain 2 and send stream 2
       on the disabled chain 1. The map is also read in the cycle after the edge that accepts a
       block's first beat and the mute LATENCY - 1 cycles later, so a block can take the old map with
       the new mute, and the interface specification did not say so.
     - minor
     - The mute acts on the chain's egress register, after the map and the source select, so it
       follows the chain. The interface specification gives both read points and the outcome of
       writes to both registers close to the start of a block.
     - +test=mute_map
   * - M5
     - Mute in bypass. With the partitions off, the top sends stream k to chain k through the
       pass-through line, and a chain muted for single-antenna operation must stay zero through ROUTE,
       DRAIN, OFF and power-up. A mute on the partitions' return path would not act in bypass, and one
       reset with the partitions would unmute the chain at power-up.
     - none
     - No change. CHAIN_MUTE is held in the parser on VDD and only rst_bb_n resets it, and the zeroing
       acts after the source select, so it covers both paths and the memory test as well.
     - +test=mute_bypass
   * - M6
     - rst_bb_n in mid-traffic with chains 1 and 3 muted. Beats in flight are lost, and CHAIN_MUTE and
       the hold registers return to 0, so blocks after the reset leave unmuted until the host writes
       CHAIN_MUTE again. The egress also leaves reset one edge before the parser, which takes the
       reset through its copy register, so a block could in principle read CHAIN_MUTE while the parser
       is still in reset.
     - minor
     - No change to the RTL. The reset value 0 is the one asked for, and the mute only puts zeros on a
       chain that the RF control has already disabled. The interface specification states that the
       host must write CHAIN_MUTE again after rst_bb_n. A beat accepted in the first cycle after the
       reset reaches the egress at least LATENCY + 4 edges after the release, long after the parser
       has left reset, and a write can land only after fb_ready has risen and the word has crossed the
       FIFO.
     - +test=mute_reset, +test=mute_first_cycle (a stream beat and a CHAIN_MUTE write in the first
       cycle after the reset ends), +test=reset_bb
   * - M7
     - A write to 0x04, which release 1.0 dropped and counted in the fb error counter. The testbench's
       chain_ready run sends seven malformed packets and expects the counter at 7, and one of them is
       a configuration write to 0x04 with data 0. On the 1.1 RTL that write is taken (it writes
       CHAIN_MUTE = 0), the counter reads 6 and the run fails. A host that used 0x04 to test error
       counting would mute chains with any data whose low four bits are not 0.
     - serious
     - The 1.1 bench sends its malformed write to 0x05, which stays unused, and adds a write to 0x04
       that must not be counted. +test=mute_chains checks that a write to 0x04 leaves the fb error
       counter as it was. The
       interface specification names the unused addresses (0x05 to 0xFF) and says that 0x04 was one of
       them before release 1.1.
     - +test=chain_ready on the 1.1 RTL, +test=mute_chains
   * - M8
     - Scan of the new flops. The change adds ten flops: select_mute and CHAIN_MUTE[3:0] in the parser,
       and the block-open flag and the four hold registers in the egress. The 1.0 flow swaps flops for
       scan flops at the floorplan and stitches the top segments by location after the first global
       placement. An ECO that keeps every 1.0 cell in place runs neither step, so the ten would stay
       off the chains, and a stuck-at fault on a chain's mute would go untested.
     - serious
     - The ECO builds the ten as scan flops on the clock and scan enable nets of a 1.0 flop and links
       them into that flop's chain right after it: the parser's five after
       ``u_fb_parser.select_map``, the egress's five after ``u_gather.chain[0].valid_q``. Each new flop
       shares its anchor's clock net, so no lockup latch is needed.
     - make scan-shift-top on the ECO's layout (every top chain), the ECO's sign-off run
   * - M9
     - Timing of the zeroing gate. The 384 egress data flops are the chains' port registers at the east
       end, loaded at edge LATENCY from the return registers in the bands beside the partitions, a
       path that runs from the west partitions' bands to the east end in one cycle. In the 1.0 netlist
       each data bit comes from an OAI22 whose data inputs take the return register and the line and
       whose two select inputs the reset drives high together. A zeroing gate on the data inputs or
       behind the OAI22 would lengthen the return path, and the mute fans out to 96 bits per chain.
     - minor
     - The ECO forces the zeros through the select inputs alone. Each select leaf net of the 1.0 trees
       gets an OR2 with its chain's mute for that chain's pins, so the data inputs keep their path, no
       1.0 cell moves, and only new and touched nets are routed again. The mute comes from registers
       alone (CHAIN_MUTE, the hold register, the line's last stage and the block-open flag). The egress
       flops keep their clock, so the port skew does not change.
     - the ECO's sign-off run (setup and hold in every mode, port budgets and port skew), the ECO's
       equivalence proof

   * - K1
     - Gated and ungated flops on one last buffer. The last buffers drive gate copies and ungated flops
       side by side, so a gated flop's clock comes one copy (about 25 ps) after an ungated neighbour's.
       An ungated-to-gated path would lose that much hold, three times the 8 ps of derates behind the
       5,862 hold buffers of release 1.1, and a shift path from an ungated tail to a gated head the same.
     - serious
     - The tree builder counts each copy's delay as the insertion of that sink and balances copies and
       ungated flops under different buffers of the last level, so they do not share a last buffer
       unless their arrivals match. The plan now says so. What remains shows as hold buffers by class on
       the final layout, where pass-through and corner-turn paths take 67 and no buffers against 1,617
       and 231 in release 1.1, and shift paths 135 against 1,223.
     - runs/halimede_prc_hold_classes.rst (the 1.2 table), sign-off hold in every mode
   * - K2
     - Power and area of the copies. A copy's clock pin toggles every cycle whether its enable is set or
       not, where in release 1.1 a disabled gate stopped a whole subtree. About 1,400 copies of ICGx1 to
       ICGx5 take 270 to 400 um2, several times the last tree level that they replace.
     - serious
     - Measured, not assumed. The copies' gates take 468 um2 and 4.1 mW, against 252 um2 and 1.7 mW for
       the gates of release 1.1, while the clock buffers fall from 288 to 92 um2 and from 10.8 to
       6.9 mW and the hold buffers from 476 to 171 um2 and from 1.2 to 0.4 mW. Cell area meets its goal
       and power misses its goal by 0.03 mW (runs/halimede_prc_release_1_2.rst). A coarse gate per unit
       above the copies needs a new enable in the RTL, which this release keeps as release 1.1 signed
       it off.
     - sign-off power and placement figures, make design-figures
   * - K3
     - SRAM clock. (a) If most registers ahead of an SRAM are gated, the net that clocks most of them is
       a copy's output, which the plan forbids, and it names no other. (b) The buffer at the SRAM's clock
       pin is added at the ECO stage, after hold was repaired against a clock without it.
     - minor
     - (a) A gated register counts by the net ahead of its gate, which reaches clk_bb through buffers
       alone, and the plan now says so. (b) The ECO stage adds the buffer before its routed repair,
       which repairs hold with a 4 ps margin on the extracted wires, so the SRAM inputs are repaired
       against the final clock.
     - sign-off hold in every mode (CSI SRAM inputs), make flat-timing
   * - K4
     - A 10% derate on the typical-only SRAM views cannot cover the gap from typical to SS or FF (about
       1.3 to 1.5 times at SS, 0.75 at FF, an estimate), so setup from the SRAM outputs at the slow
       corner is optimistic.
     - minor
     - No change in this release. The kit ships typical views only for its SRAMs, the specification's
       derate on a typical-only view is 10%, and the README lists the SRAM paths as estimates, as it
       did for releases 1.0 and 1.1.
     - sign-off slack (a note on every run), README open items
   * - K5
     - Equivalence with the copies. The RTL has one gate per wrapper and the netlist about 1,400 more,
       and repair may rebuild an enable's gate as a copy of itself, so a copy's enable can come from
       another net than its original's.
     - serious
     - The own proof folds each copy into its original after checking that its clock, enable and test
       pin carry the same function of the same nets as the original's (driving cells compared by
       function a few cells deep). A copy whose enable is tied high stops the folding, and a planted
       product fault fails the proof.
     - make equiv-top, make equiv-top-fail, sign-off equiv and rtl
   * - K6
     - Port registers moved after the tree. Gated port registers hang on copies, so a move to another
       net moves the whole copy and changes its load after balancing, and the target arrival depends on
       whether the register is gated.
     - minor
     - The move takes the copy's clock pin, so the copy keeps its cluster, and the registers of a copy
       move together. Port skew is measured by sign-off against the mean arrival of all registers.
     - sign-off clocks (port skew), sign-off slack on the port paths
   * - K7
     - Reset entry at the ingress. rst_bb_n asserts the synchronizer's output asynchronously, and the
       stream ready register and the ingress copy register sample it on separate paths, so an
       assertion that lands within their clock skew of an edge can reach one at that edge and the
       other one edge later. Ready would then still be high at the edge where the rest of the ingress
       enters reset, and a beat accepted there is lost.
     - minor
     - No change, and not a change of this plan. The window is the skew between two neighbouring
       registers at the west end (a few picoseconds of a 709 ps cycle), and a beat accepted at that
       edge is lost in the same way as the beats in flight, which the interface specification (section
       Resets at the ports) already states are lost at rst_bb_n.
     - +test=reset_bb, sign-off crossings (the synchronizer's scheme)
   * - K8
     - Synchronous reset behind a disabled gate. A flop behind a gate whose enable is low during reset
       would never take its reset.
     - none
     - Not a change of this plan. Each copy takes its original's enable, clock and test pin, which the
       equivalence folding checks, so which flops see an edge during reset is as in release 1.1. Banks
       whose flops take a reset value have the reset in their gate's enable (the gather and the status
       snapshot), and the bench's reset runs cover the rest.
     - +test=reset_bb, +test=reset_fb, make iso-sim, make equiv-top
   * - K9
     - The partition's setup at the router's extraction (+11.8 ps) is below the top's 18 ps margin for
       the difference to sign-off.
     - none
     - No change. The partition is signed off on its own at +18.3 ps with sign-off's extraction, and
       flat timing over both levels reads the partition's own parasitics.
     - sign-off of prc_partition, make flat-timing
   * - K10
     - Sizing and clusters of the copies. A copy that the builder shrinks may break the slew limit, and
       the merge of small clusters checks room but not the 30 um bound.
     - minor
     - Sign-off measures clock slew at every register (limit 60 ps at TT). The merge takes a cluster
       only within 30 um of centre to centre, which can give a cluster up to about 60 um across, and the
       plan now says so.
     - sign-off clocks (clock slew), sign-off electrical
   * - K11
     - Hold across the partition boundary. Paths into and out of a partition part above its pin, so each
       side carries a partition tree and about 9 ps of derates that the plan cannot remove.
     - minor
     - No change. Those paths are counted in their own classes on the final layout, and flat timing
       over both levels covers them.
     - runs/halimede_prc_hold_classes.rst, make flat-timing
   * - K12
     - Partition pins on M4 and M5 along the horizontal spine edge, where M4 runs horizontally.
     - minor
     - The partition's signal pins are all on M5, as its LEF shows (358 pin shapes on M5, none on M4).
       The specification said M4 and M5, and now says M5.
     - make check-floorplan
   * - K13
     - Top width. The plan's margins and columns add to 357.60 um, not 357.70 um.
     - minor
     - The outline is on the 0.432 um grid: west margin 1.296 um, channel 10.476 um, east margin
       1.404 um, which give 357.696 um. The specification's floorplan section now gives these.
     - make design-figures (die and channel)

   * - P1
     - Timing of the SRAM gate enables. The chip enable now also ends at a latch-based gate, clocked
       ahead of the macro, on the read, write and memory-test paths, with the latency fixed.
     - serious
     - Timed, not assumed: sign-off times every gate's enable in every mode. On the final partition the
       six SRAM gates' enables have +92 ps of setup at the slow corner and +114 ps of hold at the fast
       corner. Each enable is the macro's own ce_in, decoded from registers inside the partition (the
       vector's valid and bank, the write's valid, bank and slice, or the March engine), so no port
       reaches a gate directly.
     - sign-off setup and hold in every mode, runs/prc_partition_release_1_3.rst (gate enables)
   * - P2
     - The port budgets' reference register moves with the wires, and a trial read +4.1 ps of hold in
       the flow against -7.7 ps at sign-off on the vector inputs.
     - serious
     - The reference is picked by the constraints when they are read, as sign-off picks it on its own
       wires, in every release; it is no fixed latency. The fault was the flow's: its route and ECO
       stages read the constraints before their own parasitics. Both now read them again on their
       wires, and the layout that followed met hold at sign-off (+3.4 ps on the trial, and the release
       run's figure in the README). The handed-off SDC sources the same helper, which any timer runs.
     - sign-off hold in every mode, the port_skew check
   * - P3
     - The top is not timed again with the new partition.
     - serious
     - The top is rebuilt by its flow on the new views (timing models written one corner a session), and
       the release run times both levels flat and measures insertion and skew over both.
     - make flat-timing, make clock-skew, the top's sign-off run
   * - P4
     - The goals do not follow from the gating: 63.5 mW asks 1.54 mW, while the gates remove most of
       22.7 mW; four partitions at 63.5 mW and the top give 311.9 mW, not 314.0.
     - minor
     - The goals are the release's targets and stand as given; they were set before the cause was
       known. The release reports its figures against them, and the whole-design goal is checked by
       sign-off on the top's own run (the top's share is its own run's figure, not 1.2's).
     - sign-off power at both levels, goals
   * - P5
     - SRAM power accounting: the specification's 4 and 6 mW a macro may replace the Liberty figure
       rather than add to it, and the gated saving exists only in the model.
     - minor
     - Sign-off adds the locked macro_mw to the Liberty power of each macro (its power report keeps the
       two apart), and the project reports the figure as the command gives it. The figures of gated
       macros are estimates, as the SRAM views are; the README and the power section say so.
     - sign-off power, runs/prc_partition_cause_1_3.rst
   * - P6
     - test_mode holds every partition gate open, so faults on the gate enables are not seen by scan;
       MBIST sees them only if test_mode is low in the memory test.
     - minor
     - The memory test runs in the functional mode (test_mode low): bist_start starts the March engine,
       whose chip enables pass the SRAM gates. The MBIST runs of all 26 SRAMs, with a stuck cell planted
       in a partition SRAM, pass through the gates. Enables held open in capture are as in every release.
     - bench runs +test=tap with +sram_fault, make netlist-sims
   * - P7
     - The memory test's clock and the domain of its enables are not stated.
     - minor
     - The partition's March engine runs on clk_bb; the TAP's request reaches it through the top's
       synchronizers and the bist_start pin register (specification, Memory BIST).
     - sign-off crossings, bench run +test=tap
   * - P8
     - SRAM clock arrival, hold at the macro inputs and the read path are not shown.
     - minor
     - On the final partition the SRAM clock pins arrive at 110 to 115 ps (fast, early) and 226 to 238 ps
       (slow, late), among the registers; hold at the macro inputs and setup from the macro outputs are
       in sign-off's every-mode slack.
     - sign-off slack, runs/prc_partition_release_1_3.rst
   * - P9
     - "The gate changes nothing at its pins" rests on the macro model.
     - minor
     - The project's model of the macro keeps rd_out and the array with ce_in low (tb/models). The locked
       bench's fifteen runs and the partition's unit bench pass on the gated RTL, and the unit bench now
       also checks that a macro is never clocked with its chip enable low.
     - sign-off bench, make part-unit-bench and part-unit-bench-fail
   * - P10
     - Reset, unknowns and glitches at the SRAM gates.
     - minor
     - The partition's reset is synchronous; every enable comes from registers and changes only at a
       clock edge, and the latch of the gate holds it while the clock is high. The reset runs of the
       bench (reset_bb in mid-traffic, power) pass, and the isolation X scan runs on the new netlist.
     - bench runs +test=reset_bb and +test=power, make iso-sim
   * - P11
     - Moving the hold margin to the ECO stage may save few buffers.
     - minor
     - Counted: 1,056 hold buffers in release 1.2, 114 to 194 on the trial layouts of release 1.3, and the
       release run's count in make design-figures (goal 528).
     - make design-figures, runs/prc_partition_release_1_3.rst
   * - P12
     - The margins have no stated basis and the hold corner is not named.
     - minor
     - The flow repairs hold at the fast corner with the constraints' derates (5% early and late), as
       sign-off does. The 15 ps of setup at the ECO stage serve the goal of +18 ps at sign-off, which read
       setup 4.8 ps above the flow at release 1.2; the 4 ps of hold cover the 1.1 ps by which sign-off
       read hold below the flow then.
     - runs/prc_partition_release_1_3.rst (flow against sign-off on each trial)
   * - P13
     - The new tree has no target figures.
     - minor
     - The release record gives buffers, levels, insertion, skew, slew and clock power of release 1.2 and
       1.3 side by side; insertion and skew over both levels keep their limits of 650 and 120 ps.
     - make clock-skew, runs/prc_partition_release_1_3.rst
   * - P14
     - Re-ordering the scan chains after the tree.
     - minor
     - The chains keep their scan_in and scan_out pins and are flushed through every flop on the final
       netlists of both levels; the equivalence proof holds scan_en at 0.
     - make scan-shift-part, make scan-shift-top, make equiv-part
   * - P15
     - The frozen pins are a dump of positions, not a script by query, and the abstract's match is not
       shown.
     - minor
     - The pins must stay where the top has its wires, so they are kept as release 1.2 placed them, in a
       generated file with its generator. The record compares the LEF's pins of release 1.3 with 1.2's,
       and make check-floorplan holds their sides and layers.
     - make check-floorplan, runs/prc_partition_release_1_3.rst (LEF pins)
   * - P16
     - Release 1.3 is not stated as an ECO or a new build.
     - minor
     - A new build: the partition is placed and routed again from its RTL with the SRAM gates, and the
       top is rebuilt by its flow on the new views. Nothing is patched onto a routed database.
     - make signoff from a clean checkout
   * - P17
     - How the delay cells are held to hold repair, and their threshold voltage.
     - none
     - The flow frees HB1xp67 to HB4xp67 (LVT and RVT only) for the hold repair and bars them again
       after it; SLVT is counted by make design-figures against its limit of 28%.
     - make design-figures (SLVT share)
   * - P18
     - The SRAM gates open during shift.
     - none
     - As in every release, the SRAMs are clocked in shift; test_mode opens the gates so that the
       macros' paths see the same clock as in release 1.2 in capture and shift.
     - make scan-shift-part
   * - P19
     - Leaf copies rejected on one trial.
     - none
     - Two copy settings were laid out (12 flops of ICGx5 within 30 um, and 24 flops of ICGx3 within
       40 um): 66.12 and 65.40 mW against 64.47 mW without copies.
     - runs/prc_partition_release_1_3.rst
   * - P20
     - "Power in the prices" names no command.
     - none
     - The hook tools/hooks/power_prices.tcl holds the two commands, with their settings.
     - the flow's logs
   * - P21
     - Workload content, and the drop with the domain off.
     - none
     - The workload run has the engine rewriting the shadow banks (specification, Workload power), and
       make ir-domain-off measures the drop with the partitions off.
     - sign-off power, make ir-domain-off
   * - P22
     - The top's CSI SRAMs are clocked as the partition's first trial was.
     - none
     - The top's CSI SRAMs hang on the net of their source registers with a buffer at each pin added at
       the ECO stage, which met timing at sign-off in release 1.2 and is rebuilt as it stands.
     - the top's sign-off run

   * - S1
     - The first plan measured to a group, not to each kind, and read 25.4 um at the top. A kind can lie about
       5 um beyond a group's nearest point.
     - serious
     - The distance is taken to the farthest corner of the box of a group's cell origins, which bounds every
       kind. make design-figures measures each kind on the final DEF and fails above 25 um.
     - make design-figures, design-figures-spares-fail
   * - S2
     - The staggered grid covers R only without moves and edges. Moves of R/2 or R round SRAMs and strips at
       the top and right edges can leave a site up to 2R away.
     - serious
     - The grid became a seed. The script samples every row site at 1 um and adds a group at the farthest site
       while any site is more than 25 um away (7 groups at the top, none in the partition on the 1.4
       floorplans).
     - the place stage's log, make design-figures
   * - S3
     - Spare flops and the clock gate have their clocks tied low, so timing could see unclocked registers or
       unconstrained pins.
     - none
     - The tie cell's constant reaches every spare pin, so timing treats them as constants. Sign-off's
       constrained, clocks and slack checks pass on the partition with spares, with no exception added.
     - sign-off constrained, clocks, slack
   * - S4
     - The points along a clamp band's edges could leave the band's far side more than 25 um from a group, and
       it was unclear which edges get points.
     - minor
     - Both long edges of each band get points every R. The hole pass then covers any band site still beyond
       25 um, and the figures measure the clamp cells with the rest.
     - make design-figures
   * - S5
     - Several grid points on one SRAM could move to the same side and leave the other side uncovered.
     - minor
     - A moved point is dropped where a group stands within R/2, and the hole pass covers the side left
       without one.
     - make design-figures
   * - S6
     - One TIELO drives every low input of its group (38 pins in the first mix), which could break a fanout,
       capacitance or slew limit that repair may not mend.
     - minor
     - The group now has 30 low inputs. Neither Liberty nor the SDC limits fanout, and the electrical check
       passed on the partition with spares.
     - sign-off electrical
   * - S7
     - The plan did not say that 1.4 reruns both flows, nor how utilization counts the spares, nor whether
       scan order and clock plans stay.
     - serious
     - The specification states that both levels are run again from placement on 1.3's floorplans. The
       floorplan check counts the spares in the partition's utilization. The chain stitching skips the spare
       flops, and the partition's LEF is compared with 1.3's.
     - make check-floorplan, the LEF comparison in the release record
   * - S8
     - The layers that a metal-only ECO may change were not stated.
     - serious
     - The integration notes give the layers an ECO may change and those it must not, from the kit's layer
       map.
     - integration notes, Spare cells and metal-only ECOs
   * - S9
     - A new enable flop built from a spare has no rule for its clock leaf, its hold, or the spare clock
       gate's test enable.
     - minor
     - The integration notes give the rules: take the clock from the nearest leaf of the same clock, connect
       the gate's SE like the design's gates, and time hold at the fast corner in every mode. No trial ECO was
       run in this release.
     - integration notes
   * - S10
     - Stitching a used spare flop into scan was underspecified, and the rsff has no scan input.
     - minor
     - A used sdff joins the chain of a neighbour on the same leaf. The rsff stays off the chains, as the
       design's own reset synchronizers do.
     - specification, Spare cells: Scan
   * - S11
     - The groups within 25 um of a spot hold a few cells of each kind, far less than the mute of release 1.1
       needed.
     - minor
     - The specification states the size of fix the spares serve and that a change of the mute's size is not a
       metal-only fix.
     - specification, Spare cells: Mix of a group
   * - S12
     - Long ECO wires to spare inputs could break antenna rules, and a metal-only ECO cannot add diodes.
     - none
     - The kit has no antenna rules (sign-off reports the antenna check as not applicable).
     - sign-off antenna
   * - S13
     - A wide datapath select needs more select cells than a group holds.
     - minor
     - The specification states that wide selects are not metal-only fixes.
     - specification, Spare cells: Mix of a group
   * - S14
     - Logic spares are RVT, while a fix on a critical path may need LVT.
     - minor
     - Kept RVT, with the reason in the specification. Both levels keep at least 18 ps of setup margin.
     - sign-off slack
   * - S15
     - Out-of-chain spares add faults that no test reaches.
     - none
     - The project quotes the testbench's coverage and mutants on the RTL, which holds no spares, and no ATPG
       figure.
     - specification, Spare cells: Scan
   * - S16
     - The plan said 16 cells for a group of 15.
     - minor
     - Corrected with the new mix of 12 cells and two tie cells.
     - specification
   * - S17
     - The spare step of the equivalence proof had a failing case for the partition only.
     - minor
     - The step is the same script at both levels, and the top's proof runs it before the gate copies are
       folded. The top's own failing case was not added in this release.
     - make equiv-part-spare-fail, make equiv-top
   * - S18
     - At the top, get_cells spare_* does not find the partitions' spares, and the prefix also finds the tie
       cells.
     - minor
     - The specification gives the flat names and says that counts by kind leave out the tie cells.
     - specification, Spare cells
   * - S19
     - Top rows outside the spine would be left without groups.
     - none
     - The top has rows only in the spine.
     - make check-floorplan
   * - S20
     - Row orientation of the fixed groups and metal fill over them were not addressed.
     - none
     - The groups take each row's orientation, and the flow adds no metal fill.
     - sign-off placement

Coverage
========

The ten runs of the testbench give the coverage and mutant figures below, as the sign-off command
measures them.

=========  =====  ========  ========================  ========================
level      lines  branches  mutants caught            mutants caught, control
=========  =====  ========  ========================  ========================
top        98.6%  97.5%     26 of 30 (86.7%)          19 of 20 (95%)
partition  99.3%  98.8%     26 of 30 (86.7%)          18 of 20 (90%)
=========  =====  ========  ========================  ========================
