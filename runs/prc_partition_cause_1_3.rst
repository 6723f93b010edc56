prc_partition: where the power, the hold buffers and the clock tree of release 1.2 come from
=============================================================================================

Release 1.2's partition is release 1.0's layout (DEF sha256 4f7c320f..., rebuilt byte for byte by every
``make`` since), and it is placed four times at the top. Its clock stage was the stock builder: one
``clock_tree_synthesis`` call with BUFx4 to BUFx12f, then hold repair with a 5 ps margin at the clock and route
stages. This record reads the build of the ``make signoff`` run at 76129ca (release 1.2): the partition's routed
database and extraction, its stage logs, and sign-off's power report of that run (``power/instances.tsv`` and
``layout/final.v`` of the partition's sign-off folder). Sign-off gave the partition +18.3 ps of setup, +4.3 ps
of hold and 65.04 mW at the workload (``runs/signoff.csv``).

Power at TT by group
--------------------

``scripts/power_groups.py`` sums sign-off's per-instance report by group. Registers, clock gates, clock and
hold buffers and SRAMs are told by their cells and names. Synthesis flattens the partition, so a logic cell
keeps no module name: the script charges it to the unit of the registers or SRAMs that its output reaches
first, walking forward through logic. Command, on the sign-off folder of the run::

    python3 scripts/power_groups.py --instances power/instances.tsv --netlist layout/final.v \
      --unit lanes='^gen_lane' --unit fanout='^u_fanout' --unit row_sum='^u_row_sum' --unit round='^u_round' \
      --unit align='^u_align' --unit store='^u_store' --unit input='^u_input' --unit scheduler='^u_scheduler'

===========================================================  ========  ========  =====
Group                                                        Cells     mW        Share
===========================================================  ========  ========  =====
SRAMs, Liberty power in the per-instance report               6         23.59     57.5%
Lanes' multipliers (logic into the lane registers)            22,390    5.58      13.6%
Registers of the lanes                                        2,340     3.36      8.2%
Clock buffers (299)                                           299       2.58      6.3%
Registers of the coefficient fan-out                          1,548     2.12      5.2%
Coefficient fan-out (logic into its operand registers)        2,733     0.73      1.8%
Row-sum adders (logic into the row-sum registers)             2,003     0.59      1.4%
Other registers (store, input, row sums, align, scheduler)    1,179     1.65      4.0%
Clock gates (50)                                              50        0.25      0.6%
Stream and bank multiplexers (logic into store, input, align  3,286     0.33      0.8%
and the output ports)
Hold buffers                                                  1,056     0.15      0.4%
Scheduler and other logic                                     32        0.02      0.1%
Taps, fill and decap                                          50,745    0         0
Total in the per-instance report                              87,876    41.04
===========================================================  ========  ========  =====

The report's total power, 65.04 mW, holds 47.59 mW for the six SRAMs (``macro_power_mw``): their 23.59 mW
in the per-instance report and the specification's 4.0 mW a macro (``macro_mw`` in the limits), 24.0 mW, which
no layout change moves. What the design can move is the 41.04 mW of the per-instance report:

- The SRAMs' Liberty power is their clock. The view charges 1.345 pJ on each rising and each falling clock
  edge, whatever ce_in is: 2.69 pJ a cycle, 3.79 mW a macro at 1.41 GHz, 22.73 of their 23.59 mW. The
  store's RTL clocks all six on every cycle, while a macro's chip enable is high only when a vector reads
  its bank or a coefficient write fills that slice.
- The clock network takes about 8.0 mW of the standard cells' 17.44 mW: the registers' internal power,
  mostly at their clock pins (5.62 mW of the registers' 7.13 mW), the clock buffers (2.58 mW) and the gates
  (0.25 mW).
- The clock buffers: 149 BUFx12f and 138 BUFx6f of the 299 (internal power 3.85 and 1.91 uW each, against
  about 1.7 for BUFx4). 213 of the 299 stand in trees below the 50 gates (1.37 mW); the tree from the pin to
  the gates and ungated registers has 86 (1.21 mW).
- The gates: 27 of the 50 were sized by the builder to ICGx8DC, and 12 more to ICGx5p33DC or ICGx6p67DC.
- The logic: 14.2 mW of the 17.4 mW sit in LVT cells and 3.1 mW in RVT; SLVT has 361 cells (0.15 mW).
  Repair swapped 9,684 cells between flavours at the clock stage alone, for a setup slack that came out at
  +13.5 ps in the flow and +18.3 ps at sign-off: cells on paths with slack to spare were left fast.

The goal of 63.5 mW asks 1.54 mW: 8.8% of the standard cells' 17.44 mW, or 3.8% of the 41.04 mW.

Hold buffers by class
---------------------

``flow/lib/hold_classes.tcl`` (the top's script of release 1.2, made to serve both levels with
``make hold-classes-part``) charges each hold buffer to the worst hold path through it at the fast corner
and classes that path by its ends. For a path between two registers it finds the cell where the launch and
capture clock paths part, the clock arrival after that cell on each side, and the number of cells on the
capture side below it.

======================================  =====  =======  ==========  ===========  ============  =====
Class                                   Ends   Buffers  Launch, ps  Capture, ps  Derates, ps   Depth
======================================  =====  =======  ==========  ===========  ============  =====
Shift paths (SI)                        610    635      66.3        67.1         7.0           4.2
Ports                                   129    244      (none)      (none)       (none)        (none)
SRAMs (into or out of)                  50     64       36.3        39.3         4.0           2.4
Input registers to fan-out              55     55       71.6        72.3         7.6           4.4
Fan-out to fan-out                      34     34       63.5        67.7         6.9           4.0
Store to fan-out                        19     19       83.5        85.9         8.9           5.0
Lane to lane, row sum to row sum        5      5        78           78          8.2 to 8.7    5
Total                                          1,056
======================================  =====  =======  ==========  ===========  ============  =====

The masters are 832 BUFx2_R and 224 BUFx4_R. Neighbouring flops of one scan chain part about four cells and
66 ps above their flops, so the derates take 7 ps from a shift path that has little more than a flop's
clock-to-output delay: the chains were stitched by location after the first placement, and the tree, built
later, hung neighbours of a chain on different buffers below different gates. The gates' own trees are the
reason: a gate with 100 flops had a tree of up to three levels below it.

What the 5 ps margin adds
-------------------------

=====================================  =======  ========================================================
Stage                                  Buffers  What the log shows
=====================================  =======  ========================================================
Clock tree, inside setup repair        1        1 end failing, worst -21.4 ps
Clock tree, hold repair (5 ps)         502      194 ends under the margin, worst -21.3 ps, padded to +6.2
Route, inside setup repair             1        1 end failing
Route, hold repair (5 ps)              552      no end failing (worst +2.0 ps), padded to +9.8 ps,
                                                and 222 cells resized
ECO                                    0        the routed database met (+13.5 / +5.4 ps) and was kept
=====================================  =======  ========================================================

The route stage's margin alone took 552 of the 1,056 buffers, at ends that all met hold. Sign-off read hold
1.1 ps below the flow (+4.3 against +5.4 ps) and setup 4.8 ps above it (+18.3 against +13.5 ps).

The clock tree
--------------

======================================  ===========================================================
Figure                                  Release 1.2 partition
======================================  ===========================================================
Sinks                                   5,073 (5,067 flops, 6 SRAMs)
Clock buffers                           299: 149 BUFx12f, 138 BUFx6f, 9 BUFx8, 3 BUFx4
Below the gates                         213 (118 BUFx12f, 93 BUFx6f)
Levels                                  6 (builder's report), 264 leaf buffers
Gates                                   50: 27 ICGx8DC, 5 ICGx6p67DC, 5 ICGx5p33DC, 13 smaller
Insertion, slow view                    157.0 ps (min_clock_tree_path) to 184.0 ps (max), first index
Insertion, flow's latency report        102.2 to 223.1 ps with the derates, 120.8 ps apart
Port skew at sign-off (SS)              8.7 ps (limit 35.45)
Clock slew at sign-off (TT)             26.6 ps (limit 60)
======================================  ===========================================================

What follows for the partition's plan
-------------------------------------

1. SRAM clocks gated by their chip enables. This is an RTL change in the coefficient store: each macro's
   clock passes a clock gate (the design's ``prc_clock_gate``) whose enable is the macro's ce_in, so a macro
   gets an edge only in a cycle in which it is read or written. With ce_in low the macro keeps its contents
   and its read port, so nothing changes at its pins. It is the one lever of the size of the goal.
2. The tree from BUFx4 and BUFx8 with a BUFx12f at the root alone, in place of 149 BUFx12f and 138 BUFx6f.
3. The scan chains walked again after the tree, one last-level net's flops together, since the shift class
   is 60% of the buffers.
4. Hold mended only where it misses at the tree and at global routing, with the kit's delay cells allowed in
   the hold repair alone; the margin for extraction kept once, at the ECO stage, on extracted wires: 4 ps of
   hold, as at the top.
5. Placement and repair price power, where the place-and-route tool can.
6. Gate copies at the leaves, the top's plan of release 1.2, to be judged on a trial: they took the top's
   stage-to-stage hold classes away, but added 2.4 mW of gate power there
   (``runs/halimede_prc_release_1_2.rst``), and the partition's stage-to-stage classes are small (113
   buffers).
7. The port budgets, the uncertainty and the derates stay; the port class is paid as before, with the delay
   cells. The SRAMs stay as the builder clocks them: their hold class is small (64 buffers, parting 2.4 cells
   up).

Goals of release 1.3
--------------------

Each goal stands in a sign-off configuration, except the hold buffers, which ``make design-figures`` counts.
Release 1.2's figures are from its sign-off run at 76129ca.

=========================================  ==========  ===========  ===============================================
Figure                                     Release 1.2  Goal         Where it is judged, and why
=========================================  ==========  ===========  ===============================================
Partition workload power (power_mw)        65.04 mW    <= 63.5 mW   signoff/prc_partition.toml; 1.54 mW off the
                                                                     partition, placed four times
Whole-design workload power (power_mw)     318.03 mW   <= 314.0 mW  signoff/halimede_prc.toml, in place of 318.0;
                                                                     four partitions' share of the cut
Partition hold buffers                     1,056       <= 528       make design-figures; half, since the margin
                                                                     alone took 552
Partition setup slack, every mode, SS      +18.3 ps    >= +18 ps    signoff/prc_partition.toml (setup_slack_ns)
Partition cell area                        5,480.97    <= 5,481     signoff/prc_partition.toml (cell_area_um2)
Top setup, hold buffers, cell area         as 1.2      as 1.2       signoff/halimede_prc.toml, make design-figures
=========================================  ==========  ===========  ===============================================
