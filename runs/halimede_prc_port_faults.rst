Four faults at the top's ports after release 1.4
================================================

Four faults were found at the ports of the top on the RTL of release 1.4 (8d7b225), at LANES 12 and LANES 5.
All four are in the top's RTL; the partition is not touched (its synthesized netlist is byte-identical, sha256
f9977400...). Each was mended at its cause, and each has a test in the testbench itself that fails on the RTL of
8d7b225 and passes after the mend. The commits on main after 8d7b225 hold the story of each fault in their
messages; this record gives the cause, the fix and the figures, and says what is not yet run.

fb_ready at a reset
-------------------

fb_ready was ``discard ? ~fifo_wr_in_reset : fifo_wr_ready``. Both terms held the FIFO's wr_clear, which the
asynchronously asserted outputs of the reset synchronizers drive, so fb_ready fell between clk_fb edges. A
sender that reads it before its edge (the port's output delay is 0.9 ns of 2.0 ns) counted a word that the front
end ignored, and the packet-open flag lost step: a CHAIN_MUTE write after a clk_bb reset was discarded whole, or a
data word was parsed as a header.

Fix (b9afb65): fb_ready is the FIFO's wr_space register outside discard and a register of its own
(discard_ready) in discard, so it changes only at clk_fb edges. The tracker follows every word that fb_ready
admits, also one taken at the first edge of a reset, which is lost with the reset. The max delay from the reset
pins to fb_ready is gone from the constraints, since no such path is left.

Test (c68fbd8, run reset_fb): a sender that reads fb_ready 600 ps before each edge, and five resets 300 ps
before the edge that takes the disputed word (rst_bb_n at a data word, at a header followed by 0x0000_001B and by
0x3000_001B, rst_fb_n at a data word and at a header), each followed by CHAIN_MUTE 0xF and a training block.

::

    8d7b225, reset_fb, both simulators:
      [8317000] error: fb_ready changed to 0 1.700 ns after a rising edge of clk_fb
      [15413000] error: rst_bb_n at a header: fb errors 1, expected 0
      [43493000] error: after the resets at a disputed word: fb errors 0, set count 1, expected 0 and 0
      BENCH FAIL (152 errors)
    after the fix: checked 23012 chain beats ... 0 errors, BENCH PASS

Power-up after a reset that withdrew pwr_off_req
------------------------------------------------

After rst_bb_n the sequencer starts in WAIT_ACK_LOW and took the first pwr_off_ack = 0 and pwr_good = 1. A
controller still answering the request that the reset withdrew gives exactly those, and drops and restores the
rail later, while the sequencer, which never looked at pwr_good again from PART_RESET on, reached ON without a
partition reset after the rail came back.

Fix (d8dbc88): a fall of the synchronized pwr_good outside a power-down is a lost rail. ON, ROUTE and DRAIN go
to ISOLATE, PART_RESET and RELEASE start power-up again, and RELOAD, whose set is running in the engine, holds the
partitions in reset (flag rail_lost) and starts again once that set has ended, so its reload_done can never end
a later RELOAD early. Blocks inside the partitions when the rail drops in ON are lost; the documents say so.

Test (24b5617, run reset_bb): the controller model holds its answer, and three cases have the answer arrive in
RELOAD (150 cycles after the release), after ON, and in PART_RESET (10 cycles after the release).

::

    8d7b225, reset_bb, both simulators:
      answer in RELOAD: set count 1, fb errors 0, state 0, 0 requests, expected 2, 0, 0, 0
      answer after ON: no block took path 1 within 200 cycles
      BENCH FAIL (9 errors)
    after the fix:
      answer in RELOAD: functional 67839 cycles after the release, set count 2
      answer after ON: pass-through path from 3 cycles after pwr_good fell
      BENCH PASS

The TAP reset with tck stopped
------------------------------

The TAP's controller, instruction register and MBIST run bit were reset only at tck edges. With trst_n held low
and tck stopped, the run bit kept its power-up value, and a memory test started once the sequencer reached ON.

Fix (358f012, synthesis script 0c021e5): the synchronized TAP reset, which asserts with trst_n, is now an
asynchronous reset of those 13 registers, which map to the kit's asynchronous-reset flop; the TAP stays off the
scan chains. The new path from trst_n through the run bit's clear into clk_bb is in the interface's crossing
table and is bounded by the asynchronous inputs' max delay (375.6 ps against 709 ps on the synthesized top, with
the partition as a black box and ideal clocks).

Test (5f035c0, runs workload, blocks and skew): these runs hold trst_n low with tck stopped from power-up; the
workload then starts tck and reads the MBIST register and STATUS.

::

    8d7b225, four-state simulator, from X and from random starts 1, 2 and 5 (run bit at 1):
      error: bring-up: no block took path 2 within 60000 cycles
      BENCH FAIL (3 errors)   workload;   BENCH FAIL (1 errors)   blocks, skew
    after the fix: BENCH PASS from X, random starts 1 to 6, and in Verilator from all ones and seeds 1 to 3

The sign-off command's RTL bench starts Verilator from zeros, so it does not show this fault on the old RTL;
its netlist runs (three random starts and all ones) and the four-state simulator do.

The STATUS copy of a STATUS_CLEAR
---------------------------------

The parser cleared the fb error counter one edge after its clear pulse, and the gather cleared the drop
counters and overrun flags one edge later. The copy request was the same pulse, so the copy was loaded at the
edge at which the drop counters cleared, before they did; a periodic copy landing on that edge was split too.

Fix (7f67da7): the parser clears from a registered pulse, so all three fields clear at the second edge after
the edge at which a write to another register lands, an error counted at that edge is counted after the clear,
the copy request is registered once more, and a request in the cycle of a take stays pending.

Test (run chain_ready): 90 drops on chains 0, 2 and 3, one packet 0x4000_0000, 700 quiet cycles, then
STATUS_CLEAR with captures 67 to 177 cycles after the data word, and clears steered onto a periodic copy's edge.

::

    8d7b225, chain_ready, both simulators:
      error: quiet clear 1: STATUS copy mixes the clear: fb errors 0, overrun 1101, drops 90 0 90 90
      BENCH FAIL (11 errors)
    after the fix: BENCH PASS

Bench and RTL checks on main
----------------------------

On main with all four fixes (run here, 2026-12-24): the sign-off command's bench check in Verilator, 17 of 17
items, rtl_simulation_s 33.6 (before, at 8d7b225: 46 s with the machine loaded, 27 to 42 s over other runs); the
mute runs 6 of 6 and their failing case; the isolation simulation (ISO PASS, X SCAN PASS) and its failing case;
the model test. The four-state runs of every fault's bench were made on each fix's own commit.

Mutants and coverage of the new RTL
-----------------------------------

``signoff run --only lock,design,bench,mutants,coverage -j 6`` on main: all pass. Coverage 98.6% of lines and
97.4% of branches; mutants 96.7% of all and 95.0% of control. One survivor is new and comes from these fixes:
survivor 94 (control), ``prc_power_seq.sv``, ``state_next >= RELOAD`` stuck at 1 in the logic of
``u_power_seq.part_rst_n_q``. It holds the partition reset released through WAIT_ACK_LOW, WAIT_GOOD and
PART_RESET, which no port of the top shows while isolation is applied and the partitions' state is not modelled
by the bench.

A test now catches it (7e6e86e). The reset_bb run ends with a loss of the rail in ON, with no request, in the
middle of a 192-beat data block, and a test_mode pulse of four edges in WAIT_GOOD. test_mode opens the clamps and
forces the partition reset released, but that release passes two registers before the partitions' logic and a
vector takes PART_DEPTH edges, so with the partitions held in reset nothing reaches the return registers during
the pulse, and every beat of the block after the clamps cut it carries the data of its last precoded beat. With
the mutant applied by hand, the partitions run through WAIT_GOOD and their results pass the opened clamps::

    error: block 186506 beat 45, cut by the loss of the rail: chain 0 c5c1942d0e38dd40741ae650,
           expected the last precoded 5ca4273e139f5ffe1ff8ac8d
    BENCH FAIL (1 errors)

On the design the run passes (174 beats kept the last precoded data). ``signoff run --only
lock,design,bench,mutants,coverage -j 4`` on that test: bench 17 of 17, mutants 96.7% of all and 100% of control
(survivor 94 caught by test=reset_bb), coverage 98.6% and 97.4%. The one survivor left is 9 (all), a constant
bit in ``last_pipe`` of ``prc_zf_gram.sv``, as before these fixes. The case adds about 400 cycles to reset_bb;
with the machine loaded the twelve runs took 45 s, against 43.3 s of CPU time before and 43.7 s after.

The top laid out from this RTL
------------------------------

``make`` laid the top out again from this RTL on the partition's unchanged views (run [36] of ``runs.rst``, a
build that was not clean, so not a release run). The flow's ECO stage gave setup WNS +18.3 ps and hold WNS +5.2
ps. ``signoff run`` with only slack, clocks, electrical, sdc, constrained and exceptions then gave::

    FAIL  slack        68 of 69 items passed
          fail output_setup/shift/SS: -0.038806 ns (at least 0), trst_n to tdo; 1 of 426 endpoints miss
    PASS  electrical, clocks, exceptions, constrained, sdc
    setup/func/SS +0.027987 ns, hold_slack_ns +0.004481

In shift mode the TAP's reset synchronizer passes trst_n straight on, and tdo is gated by the synchronized reset,
so trst_n reaches tdo through gates, in 1 ns (the shift period less tdo's output delay). The path's report shows
where the time went: the gate that clears tdo (a NOR2) sits 2 um from the reset mux, but takes the inverted reset
from a leaf of the buffer tree that func-mode repair built for tck_rst_n's loads, which now include the
asynchronous resets of the 13 TAP registers. The tree runs 70 um east and back::

    _048263_/Y (AO21x2, the reset mux)      181.0, 139.9 um    0.233 ns
    _048264_/Y (INVx1, root of the tree)    262.6, 168.2 um    0.440 ns
    rebuffer11458/Y (BUFx12f, leaf)         251.7, 148.8 um    0.860 ns
    _048265_/Y (NOR2x1, tdo's gate)         182.0, 142.0 um    0.913 ns
    tdo                                                        1.039 ns   slack -0.039 ns

The shift ECO stage repaired only the fan-in cone of tdo (16 cells) and reached -24.9 ps in its own estimate,
which sign-off read as -38.8 ps. The stage now first gives tdo's gate a driver of its own on the mux's output net
(an INVx2, since the path from the mux to the gate holds one inversion), found on the worst path into tdo and
routed as an incremental edit, and then repairs whatever still fails.

===================================  =====================  =====================
Top, shift mode, trst_n to tdo       run [36]               run [37]
===================================  =====================  =====================
flow's shift ECO, setup WNS          -89.6 -> -24.9 ps      -89.6 -> +392.1 ps
flow's estimate of trst_n to tdo     1.025 ns               0.371 ns
flow's func ECO, setup / hold        +18.3 / +5.2 ps        +18.5 / +4.7 ps
sign-off slack, output_setup/shift   -38.8 ps (FAIL)        PASS
===================================  =====================  =====================

``signoff run`` on run [37]'s layout with only slack, clocks, electrical, sdc, constrained and exceptions::

    PASS  slack        69 of 69 items passed
    PASS  electrical   19 of 19, exceptions 3 of 3, constrained 26 of 26, clocks 33 of 33, sdc 31 of 31
    figures: setup_slack_ns=0.027963 hold_slack_ns=0.00104

Hold at sign-off fell from +4.5 ps to +1.0 ps, at a CSI SRAM's pins in shift mode at FF. Hold is repaired in
func mode only (the shift ECO stage repairs setup), so shift-mode hold follows the func repairs; the path was not
read further. ``make equiv-top`` on run [37]'s netlist against the RTL: EQUIVALENT (exit 0).

``make equiv-top`` on run [36]'s netlist, before the shift ECO change, was EQUIVALENT as well.

Release run
-----------

``make signoff`` from a clean checkout of 7e6e86e (run [38] of ``runs.rst``) took 74 minutes: SIGNOFF PASS for
prc_partition (27 checks, goals 4 of 4) and halimede_prc (28 checks, goals 11 of 11), and the own checks 15 of
15 (floorplan, clamps, isolation simulation, mute runs, the partition's unit bench, scan shift at both levels,
the four netlist simulations, both equivalence proofs, flat timing, clock skew, drop with the domain off, the
design figures and their failing case). The top's ECO DEF equals run [37]'s (sha256 0b16dffc...), and the
partition's equals release 1.4's (6a807c8a...). ``make handoff`` collected 215 files::

    SIGNOFF PASS prc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS halimede_prc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    15 passed, 0 failed

The lock check is not applicable in a clone outside the project's workspace; ``signoff lock`` in the workspace
passes. The bench check notes that the twelve runs took 40 s in all, at the budget's edge, with the partition's
sign-off running beside it.

=====================================  =====================  =====================
Top                                    release 1.4            this run
=====================================  =====================  =====================
setup, every mode (sign-off)           +23.2 ps               +28.0 ps
hold, every mode (sign-off)            +1.6 ps                +1.0 ps
flat setup / hold between registers    +18.6 / +3.5 ps        +18.5 / +3.5 ps
cell area                              10,228 um2             10,187 um2
workload power, whole design at TT     238.23 mW              237.01 mW
hold buffers                           1,310                  2,349
placed cells without the spares        57,441                 57,908
synthesized cells                      46,987                 46,517
clk_bb insertion, skew                 553.6 to 609.9, 56.3   525.8 to 578.8, 52.9 ps
static drop VDD / VDD_PRC / VSS        0.64 / 1.02 / 1.28 %   0.62 / 1.01 / 1.27 %
drop with the domain off, VDD / VSS    0.64 / 0.56 %          0.76 / 0.61 %
mutants all / control                  93.3 / 95 %            96.7 / 100 %
coverage lines / branches              98.9 / 97.9 %          98.6 / 97.4 %
=====================================  =====================  =====================

The partition's layout is release 1.4's, and its figures are too, apart from the workload power, 45.08 mW
against 45.25 mW, which follows the bench's activity.

The top's second and third DRC draws ran on the release build afterwards (``signoff run ... --only drc --seed 2``
and ``--seed 3``, run [39]): both PASS, 0 violations in 281 of 1,404 windows each, 544,224 and 541,156 markers in
the 16 rules that stock blocks break too. The partition's layout is release 1.4's, whose three draws passed.

Not traced: the rise in the top's hold buffers, which stay within their goal of 3,000.
