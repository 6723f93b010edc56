Release 1.1: the per-chain transmit mute as an ECO on the routed top
====================================================================

Release 1.1 adds CHAIN_MUTE (address 0x04, one bit per chain): a muted chain presents every beat of a block
with its 96 data bits at zero, and the rest of the chain interface stays as in 1.0. The change is made the way a
late change reaches a block after hand-off. ``eco/rtl.patch`` changes the parser (the register, its decode and
the end of the error count for 0x04), the top (one wire) and the gather (block framing at the egress and one mute
bit per chain). Make applies it, with the testbench and model patch, to a copy of the sources in
``build/eco/src``. The ECO script ``eco/eco.tcl`` then adds the change to the routed 1.0 top
(``build/halimede_prc/eco.odb``), which it reads and never writes. The partition is 1.0's, with its database,
views and GDS unchanged.

The edit
--------

Every 1.0 register holds its value on QN, so the new logic reads complements. The script finds each object by
its RTL register name and builds:

* in the parser, the flops ``select_mute`` and ``chain_mute[3:0]``, the decode of address 0x04, the write at the
  data word, and an AND on ``error_pulse``'s D that stops the count for a CHAIN_MUTE packet;
* at the egress, the egress reset rebuilt from the synchronizer (``rst_bb_sync_n``), ``open_q`` and the block
  start, and for each chain the mute of the block (CHAIN_MUTE at a block's start, else ``mute_q``) and
  ``mute_q`` itself;
* for each egress data bit, the zeroing. In 1.0 every bit's D is an OAI22 of the line and return data with two
  selects, which reset drives high together. The script checks that each of the 384 bits has this form, with
  one select in each term, and gives each select leaf net an OR with the chain's mute for the pins of that
  chain. The 768 select pins hang on 147 pairs of leaf net and chain, so that is 147 OR gates, and no 1.0 cell
  or wire of the trees changes.

The ten flops are SDFHx1 scan flops on the clock leaf and scan enable of a 1.0 neighbour. Five are stitched
into the chain after ``u_fb_parser.select_map`` and five after ``u_gather.chain[0].valid_q``; the scan input
that took each anchor's output takes the last new flop's.

Each new cell starts at the middle of the placed cells that it connects to. The 1.0 cells are locked, so
legalizing moves only the new ones. Design repair and setup repair then run with every 1.0 cell and net
held (set_dont_touch), so they buffer and size only new cells. The nets whose pins changed lose their wires,
and incremental global and detailed routing route them again.

Targets
-------

The ECO's targets are goals in its own configuration, ``signoff/halimede_prc_eco.toml``, which includes the
top's locked limits and keeps ports, pins, pin order, outline and placement of the 1.0 top in its [frozen]
table:

* cells added at most 255: the edit needs 10 flops, 47 gates and inverters and the 147 ORs, 204 cells, and a
  quarter more is left for buffers;
* cells moved 0, since the placement is kept and no 1.0 cell is resized;
* nets rerouted at most 720: about 300 nets touched by the edit (every new net, each select leaf net, and the
  scan, clock, enable and source nets that gain a pin), and as many again that the router rips up beside them.

For comparison, synthesis of the patched copy gives 46,806 cells against 46,651 for the 1.0 RTL (155 more,
15,591 registers against 15,581). It builds the select trees once for each chain, which the ECO cannot do
without moving or removing 1.0 cells, so its count is lower than the ECO's.

First runs
----------

The first run of the edit, with design repair alone, added 214 cells and routed clean, but missed setup by
34.2 ps on 37 egress data bits: the path from ``open_q`` through the block start and ``eco_mute1`` ran into
buffers of x3 driving 16 and 24 loads, and OR2x2 gates with 10 loads and 137 ps of slew. Setup repair on the new
cells alone, with a margin of 15 ps, resized 225 of them (up, and to LVT) and added 14 buffers, and the routed
slack came back to that of 1.0.

The next sign-off run stopped in the netlist reader of every logic check: each new cell's output net had the
cell's own name, which Verilog does not allow. The nets now take the suffix ``_y``.

The run
-------

The repository was cloned at 914d24d into an empty folder and ``make signoff`` ran there. It rebuilt the
partition and the 1.0 top from synthesis to GDS, with the 1.0 DEFs byte for byte those of release 1.0 (sha256
6ca75ce1... top, 4f7c320f... partition), then the patched copy, its synthesis and the ECO (DEF sha256
b576ecd7...), and ran the sign-off command on all three and the own checks on the 1.0 top and on the ECO. It
took 81 minutes on 15 cores (exit 0).

::

    SIGNOFF PASS prc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS halimede_prc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    12 passed, 0 failed                        (own checks, 1.0 top)
    SIGNOFF PASS halimede_prc-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    10 passed, 0 failed                        (own checks on the ECO, the six mute runs among them)

The ``lock`` check is not applicable in a clone outside the project's folder, which holds no copy of the locked
files; ``signoff lock`` in the project passes. The ECO's [frozen] and goals report::

    PASS  frozen   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
              cells_added 228, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 626
    goal cells_added 228 (at most 255)
    goal cells_moved 0 (at most 0)
    goal nets_rerouted 626 (at most 720)

The ECO stage itself reports 303 nets routed again (nets whose pins or places changed), no router violation
and no unrouted net. The sign-off command counts 626 nets whose wires differ from the 1.0 top: the other 323
are neighbours that detailed routing ripped up and routed again.

The 228 cells are the 10 scan flops, 147 ORs (95 OR2x2, 28 OR2x4 and 21 OR2x6 in LVT, 3 OR2x2 in RVT, sized by
repair), 38 gates and 9 inverters of the register and egress logic, and 24 buffers (10 from design repair on
the mute nets, 14 from setup repair).

On the build of that run, ``make handoff`` collected 213 files for release 1.1 (the ECO top with the 1.0
partition, the ECO's sign-off run in the manifest as SIGNOFF PASS), and ``make handoff HANDOFF_RELEASE=1.0``
collected the 213 files of release 1.0.

``make ci`` from a clean clone at 304bb95 (the records of this run added) gave 31 passed, 0 failed in 889 s, with
the ECO stage (32 s), its flow check, the 1.0 runs on the patched copy (32 s), the six mute runs (7 s), their
failing case and the ECO's equivalence proof (25 s) among the steps, and the same three DEFs.

``make signoff`` ran again from a clean checkout of 4856b1c, whose commits after 914d24d add only this record,
the run table and the README. It gave the same five verdicts (SIGNOFF PASS at 27, 28 and 29 checks, own checks
12 and 10 passed), the same three DEFs and a ``runs/signoff.csv`` equal to the committed one, in 84 minutes.
Release 1.1 is tagged on 4856b1c.

Before and after
----------------

Sign-off figures of the 1.0 top and the ECO top in the same run; the own checks' figures from their runs on
each top.

=================================  ======================  ======================
Figure                             1.0 top                 ECO top
=================================  ======================  ======================
setup, every mode (SS)             +9.4 ps                 +9.4 ps
hold, every mode (FF)              +3.8 ps                 +3.8 ps
placed cells                       61,907                  62,135
cell area, taps included           10,469.4 um2            10,495.7 um2
wire length                        930,834 um              942,085 um
power at the workload (TT)         320.52 mW               320.57 mW
static drop VDD                    0.619%                  0.620%
static drop VDD_PRC                1.46%                   1.46%
static drop VSS                    1.825%                  1.825%
drop with the domain off           0.798% VDD, 0.776% VSS  0.798% VDD, 0.776% VSS
flat setup, hold (registers)       +3.5 ps, +5.9 ps        +3.5 ps, +5.9 ps
clk_bb insertion, skew             469.4 to 557.8, 88.4    469.4 to 557.8, 88.4
mutants, all and control           28/30, 19/20            28/30, 19/20
coverage, lines and branches       98.9%, 97.8%            98.9%, 97.9%
=================================  ======================  ======================

The worst setup and hold paths are 1.0's own, so the ECO leaves them as they were; the electrical, clock,
crossing, LVS and DRC checks pass at the ECO top as at 1.0. The ECO's equivalence holds three ways: the
sign-off command's equiv (final netlist against the synthesis of the patched copy, with scan_en and test_mode
at 0) and rtl (against the patched RTL), and the project's own proof (``make eco-equiv-top``: EQUIVALENT, exit
0). The scan shift simulation passes through all 16 chains of the ECO netlist, the new flops among them, and
the netlist simulations (isolation X scan, power sequences, scan shift, MBIST of all 26 SRAMs) and the clamp
check (412 of 412) pass on it.

Not checked
-----------

DRC is sampled as at 1.0: the deck ran on 281 of the top's 1,404 windows. The windows holding new cells were not
chosen on purpose, so the ECO's new wires are checked only where the draw fell; the router reported no
violation. Paths through the CSI SRAMs rest on their typical-only views, as at 1.0, and are estimates.
The six mute runs are an extra bench, so the command runs them for mutants and coverage but not at a release;
``make eco-bench`` judges them in CI and in ``make signoff``.
