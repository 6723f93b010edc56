Release 1.3: the partition rebuilt with its own clock plan and gated SRAM clocks, and the top on its views
==========================================================================================================

The cause record (``prc_partition_cause_1_3.rst``) read release 1.2's partition. This record keeps every
layout run of the partition that decided something, failed ones included, the top's trial on the new views,
and the sign-off run of the release. Each trial is a copy of the working tree at that step, built from the
partition's placement of release 1.2 (or from synthesis where the netlist changed) to its views, then timed and
powered by the sign-off command (``--only power,slack``, some with ``clocks``) on its own final layout. The
flow's slacks are the ECO stage's on its own extraction.

Trials of the partition
-----------------------

=====  ==========================================================  ==========  ============  ===========  =======  ==========
Trial  What changed                                                Power, mW   Setup, ps     Hold, ps     Hold     Cell area,
                                                                   (sign-off)  (sign-off)    (sign-off)   buffers  um2
=====  ==========================================================  ==========  ============  ===========  =======  ==========
1.2    release 1.2 (release 1.0's layout)                          65.04       +18.3         +4.3         1,056    5,481.0
p1     the top's plan: gate copies (12 flops of ICGx5 in 30 um),   (stopped)   -102 (flow)   -145 (flow)  2,193    -
       BUFx4/BUFx8 tree with a BUFx12f root, SRAMs hung on their
       source registers' net, scan walked by leaf, hold where it
       misses
p2     p1 with the SRAMs left on the builder's tree                66.12       +19.2         +9.5         369      -
p3     p2, ports without a buffer open to hold repair, ECO         66.12       +22.1         +3.4         129      -
       margins 15 ps setup and 4 ps hold, a power recovery call
       at global routing
p4     p3 without the recovery call                                66.13       +22.1         +2.5         123      5,541.9
p5     gates one to an enable (no copies), sized back to ICGx5     64.58       +21.0         +2.7         169      5,415.7
p6     p5 with power priced in placement and repair                64.47       +21.1         +1.5         194      5,409.8
p7     copies again, 24 flops of ICGx3 in 40 um                    65.40       +23.5         +3.6         150      5,439.6
p8     p6 with synthesis priced for power (weight 1)               64.28       +21.1         +1.4         164      5,437.5
p9     p6 with synthesis priced for power (weight 3)               64.09       +27.4         +3.1         170      5,518.6
p10    p6 with each SRAM clock gated by its chip enable (RTL)      45.08       +19.2         -7.7         -        -
p11    p6 with the pins placed from release 1.2's floorplan        -           +16.5 (flow)  +4.1 (flow)  -        -
p12    p11 with the SRAM clock gates, port budgets read again      45.27       +20.0         +3.4         114      5,395.2
       at routing and at the ECO stage
p13    p12 with the clock script cleaned of the copy code          45.27       as p12        as p12       114      5,395.2
=====  ==========================================================  ==========  ============  ===========  =======  ==========

Cell area here is the sum of the final DEF's standard cells without taps, fill and SRAMs, which is how sign-off's
cell_area_um2 counts (release 1.2: 5,481.0 both ways). A dash is a figure that was not measured.

What each step showed
---------------------

- p1. Hung after the tree on the last-level net that clocks most of their source registers, all six SRAMs took
  one net (``clknet_leaf_115_clk_bb``) whose wire ran along the SRAM row. They were clocked at 312 ps against
  the registers' 119 ps at the fast corner: 145 ps of hold short at their inputs, 2,145 hold buffers that did
  not close it, and 102 ps of setup short from their outputs to the March engine's compare. Stopped at the
  clock stage. The SRAMs stay on the builder's tree since.
- p2 to p4. The copies of the gates drew 1.54 mW in 510 gates (460 copies of ICGx5) against the 50 gates'
  0.25 mW, while the clock buffers fell only from 2.58 to 2.40 mW and the hold buffers from 0.15 to 0.01 mW:
  66.12 mW against 65.04. The clock pin of a copy toggles every cycle, enabled or not. Cell area rose by
  61 um2, 118 um2 of it in the gates. The ports without a buffer of their own (scan_in) had been held from
  hold repair with the rest (-30.9 ps at routing); p3 opened them. The power recovery call of the repair
  command ran its setup table and took every step back, at a margin of 22 ps and of 0 and 5 ps on a
  separate try, and was dropped.
- p5 and p6. Without copies, the BUFx4/BUFx8 tree took the clock buffers to 2.34 and 2.24 mW, and the hold
  buffers fell to 169 and 194, almost all delay cells. Pricing power in placement and repair took another
  0.11 mW. 64.47 mW was the best figure without a change of the netlist.
- p7. Larger clusters of smaller copies still drew more than no copies (65.40 mW).
- p8 and p9. Synthesis with a price on power gave 0.19 and 0.38 mW more, the second over the area goal, and
  both moved the pins, because the pin placer follows the netlist.
- The three attempts at the power goal without the SRAMs (copies, the tree and power in the prices,
  synthesis for power) ended 0.6 to 2.6 mW above 63.5 mW: the standard cells' clock network and logic could
  give about 4% of their 17.4 mW. The SRAMs' 22.73 mW of clock energy, charged whatever the chip enable,
  was the lever (cause record).
- p10. With each SRAM clock gated by its chip enable, power fell to 45.08 mW: the shadow bank's three macros
  draw 0.18 mW each and the active bank's 1.29 mW each, against 3.92 mW each before. The bench's fifteen runs
  passed. Hold failed at sign-off on the vector inputs (-7.7 ps, in_data[5] to u_input.vector_data[5]),
  where the flow read +4.1 ps: the route and ECO stages read the constraints, and with them the port budgets'
  reference register, before their own parasitics, and picked a register 11 ps earlier than sign-off did.
- p11. The pins placed by ``flow/prc_partition/pins.tcl`` gave release 1.2's floorplan DEF byte for byte on
  release 1.2's netlist, and the LEF's pins equal release 1.2's.
- p12. The constraints read again on the global routes and on the extracted wires closed the port hold
  (+3.4 ps at sign-off). 45.27 mW, +20.0 ps, 114 hold buffers, 5,395.2 um2, the LEF's pins equal 1.2's.
- p13. Taking the unused copy code out of the clock script gave p12's DEF byte for byte.

The top on the new views (trial t1)
-----------------------------------

The top was rebuilt by its flow of release 1.2 on p12's views. The partition's slow view gives its tree
178.0 to 220.6 ps (release 1.2: 157.0 to 193.1 ps), and the top's tree balanced its pins to it: the flow put
the registers of both levels at 561.4 to 607.4 ps late at the slow corner, 46.1 ps apart (release 1.2: 511.4
to 577.4 ps, 66.0 ps). The ECO stage ended at +18.5 ps of setup and +4.5 ps of hold (release 1.2: +17.8 and
+4.0 ps). Sign-off on that top (``--only levels,power,slack,clocks,electrical,goals``): electrical, slack and
power passed, each partition counted with the 45.27 mW of its own run.
Sign-off on that top missed the top's setup goal in shift mode alone: trst_n through the TAP's reset tree into
tdo read +14.7 ps against +20 ps, where the flow's shift-mode ECO stage had read +23.4 ps and repaired only ends
below 0. The whole design drew 239.47 mW against its goal of 314.0 mW.

Trial t2. The shift-mode ECO stage repairs ends below +30 ps in shift mode (the goal plus the 9 ps that the
stage read above sign-off on t1), not only those below 0; this is the one flow change at the top
(``flow/halimede_prc/shift_eco.tcl``, 5e9ba2f). Sign-off setup rose to +37.0 ps and hold stayed at +3.1 ps.
signoff/pending then lost the power goal's row, the last one it held.

The release runs
----------------

``make signoff`` from a clean checkout of 5e9ba2f ran in 57 minutes. Both levels gave SIGNOFF PASS (partition
27 checks, top 28 with goals 11 of 11), and the partition's and the top's DEFs equalled trials p12 and t2 byte
for byte (SHA-256 9f1516ff... and d58bc5a4...). Of the own checks 13 passed and one failed: the top's
equivalence proof, where the netlist copy's folding stopped before eqcheck ran::

    u_passthrough.stage[1].chain[0].u_gate.u_icg_cluster10: ENA comes from net8264, not from _018817_ as at
    u_passthrough.stage[1].chain[0].u_gate.u_icg

On the new top, repair had rebuilt the enable of that gate's copies in other cells: ``remap9452``, an AND2 of
net8608 and net4618, against the original's AND2 of net4618 and net7372. The folding compared the cells a few
deep and saw a difference of structure. 2e0f98d lets it compare such an enable as a Boolean function of the
nets where the two cones of combinational cells end, from the standard cells' Liberty functions, and still
stops at a real difference, at a cone too large to compare (more than 16 cut nets or 400 cells) or without
Liberty. On the routed top of 5e9ba2f it folded all 1,410 copies, 22 of their enables by function, and eqcheck
gave EQUIVALENT (exit 0); the planted cases still fail (the copy with its enable tied high stops the folding,
"a different function of the cut", and the tied product register gives NOT-EQUIVALENT, exit 1). On a
hand-written netlist of two gates, an enable built as INV of NAND2 of the original's two nets was folded, and
with NOR2 in place of NAND2 the folding stopped.

``make signoff`` from a clean checkout of 2e0f98d then ran in 129 minutes, sharing the machine with the
partition's DRC draws and a rebuild of release 1.2's partition views::

    SIGNOFF PASS prc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS halimede_prc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    goals: power_mw 239.58 (at most 314), setup_slack_ns 0.036988 (at least 0.02), cell_area_um2 10167 (at most 10300)
    goals: power_mw 45.27 (at most 63.5), setup_slack_ns 0.02003 (at least 0.018), cell_area_um2 5395.1 (at most 5481)
    14 passed, 0 failed            (own checks; equiv-top: 1410 copies folded, 22 enables by function, EQUIVALENT)
    make signoff exit 0 in 7769 s

Both DEFs equal those of the run at 5e9ba2f. Lock is not applicable in a clean clone, which carries no copy of
the specification's locked limits to compare with; ``signoff lock`` in the working checkout compares them.
Each level's figures were written to ``runs/signoff.csv`` (``--record``), copied from that clone.

The partition's abstract
------------------------

Release 1.2's partition views were rebuilt from a clean checkout of 76129ca
(``make build/prc_partition/views/prc_partition.lef``, 115 s) and compared with those of the run at 2e0f98d.
The two LEFs are equal byte for byte (SHA-256 47ee58c1...), so the outline, the 360 pins with their names,
layers and shapes, and the obstructions are release 1.2's; the floorplan DEFs differ, because the netlist is
new, and the Liberty views differ in their timing. The SRAM placement, grid, UPF, constraints and port budgets
come from files that 1.3 did not change: ``git diff --stat 76129ca 2e0f98d -- upf constraints signoff/*.limits.toml
design.json flow/prc_partition/floorplan.tcl flow/prc_partition/pdn.tcl`` names only the floorplan script,
whose pin placement now sources ``flow/prc_partition/pins.tcl`` (trial p11).

DRC draws
---------

The sign-off command checks a sample of windows; ``--seed`` draws another. On the layouts of the run at
2e0f98d, each draw ran as ``signoff run signoff/<level>.toml --only drc --seed N -j 4 --out build/drc_<level>_sN``:

=============  ======  ============================  =====================================================
Level          Draw    Windows checked               Result
=============  ======  ============================  =====================================================
prc_partition  run     51 of 252                     PASS, 34,342 markers in 10 rules that stock blocks
                                                     break too, not judged
prc_partition  seed 2  51 of 252                     PASS, 35,625 markers in 10 such rules
prc_partition  seed 3  51 of 252                     PASS, 35,686 markers in 11 such rules
halimede_prc   run     281 of 1,404                  PASS, 538,051 markers in 17 such rules
halimede_prc   seed 2  281 of 1,404                  PASS, 543,042 markers in 17 such rules (79 minutes)
halimede_prc   seed 3  281 of 1,404                  PASS, 539,672 markers in 17 such rules (78 minutes)
=============  ======  ============================  =====================================================

The top's two draws ran side by side at 7 cores each (a first start at 4 cores each, beside the sign-off run,
was stopped after 14 windows and started again). The report gives the number of windows, not which ones, so the union of the draws is not known: at most 153 of
the partition's 252 windows and 843 of the top's 1,404 have been checked, and at least 51 and 281.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are from the ``make signoff`` run at 76129ca (the partition's from release 1.0's
layout, which 1.2 kept), release 1.3's from the run at 2e0f98d. Power by group comes from
``scripts/power_groups.py`` on sign-off's per-instance report at TT, hold buffers by class from
``make hold-classes-part`` and ``make hold-classes-top`` (``flow/lib/hold_classes.tcl``) on the ECO stage;
release 1.2's partition classes and groups are those of the cause record, its top's those of
``halimede_prc_release_1_2.rst``.

Partition:

===========================================  ===================  ===================
Figure                                       Release 1.2          Release 1.3
===========================================  ===================  ===================
Workload power (TT)                          65.04 mW             45.27 mW (goal 63.5)
Fixed SRAM power (4.0 mW a macro)            24.0 mW              24.0 mW
Per-instance report                          41.04 mW             21.27 mW
Power, SRAMs (Liberty)                       23.59 mW             4.42 mW
Power, registers                             7.13 mW              7.03 mW
Power, logic                                 7.25 mW              7.41 mW
Power, clock buffers                         2.58 mW (299)        2.20 mW (433)
Power, clock gates                           0.25 mW (50)         0.20 mW (56)
Power, hold buffers                          0.15 mW              0.01 mW
Hold buffers                                 1,056                114 (goal 528)
Hold buffers, shift paths                    635                  34
Hold buffers, ports                          244                  78
Hold buffers, SRAMs                          64                   1
Hold buffers, input registers to fan-out     55                   1
Hold buffers, fan-out, store and lanes       58                   0
Setup slack, every mode (SS)                 +18.3 ps             +20.0 ps (goal +18)
Hold slack, every mode (FF)                  +4.3 ps              +3.4 ps
Cell area                                    5,480.97 um2         5,395.1 um2 (goal 5,481)
Placed cells                                 37,125               36,690
Signal wire                                  267,751 um           271,360 um
Clock buffers                                299 (149 BUFx12f)    433 (15 BUFx12f, 181 BUFx8, 237 BUFx4)
clk_bb latency, mean at SS                   189.3 ps             218.6 ps
clk_bb skew at SS                            17.0 ps              24.4 ps
Clock slew at TT                             26.6 ps              38.2 ps
Port skew, clk_bb (SS)                       8.7 ps               14.6 ps
Static drop VDD, VSS                         0.22, 0.21%          0.14, 0.18%
Mutants, all and control                     90%, 95%             90%, 90%
Coverage, lines and branches                 100%, 100%           100%, 100%
LEF                                          47ee58c1...          equal byte for byte
===========================================  ===================  ===================

Top and both levels:

===========================================  ===================  ===================
Figure                                       Release 1.2          Release 1.3
===========================================  ===================  ===================
Workload power, whole design (TT)            318.03 mW (goal      239.58 mW (goal 314.0)
                                             318.0, missed)
Power, top (per-instance report)             45.89 mW             46.50 mW
Power, registers                             16.39 mW             16.36 mW
Power, clock buffers                         6.87 mW              7.93 mW
Power, clock gates                           4.13 mW              4.00 mW
Power, hold buffers                          0.40 mW              0.61 mW
Power, other logic                           10.25 mW             9.75 mW
Power, CSI SRAMs                             7.85 mW              7.85 mW
Hold buffers, top                            2,064                2,929 (goal 3,300)
Hold buffers, pass-through stage to stage    67                   791
Hold buffers, CSI SRAMs                      1,088                642
Hold buffers, shift paths                    135                  565
Hold buffers, ports                          772                  784
Hold buffers, corner turn, ZF and the rest   2                    147
Setup slack, top, every mode (SS)            +22.1 ps             +37.0 ps (goal +20)
Hold slack, top, every mode (FF)             +2.1 ps              +3.1 ps
Flat setup, hold between registers           +9.7 ps, +4.0 ps     +19.7 ps, +3.6 ps
Cell area, top                               10,151.6 um2         10,167.2 um2 (goal 10,300)
Placed cells, top                            58,855               59,651
Cells, whole design                          207,355              206,411
Signal wire, top                             940,760 um           872,801 um
Clock buffers, top                           562                  788
Clock gates, of them copies                  1,578, 1,399         1,589, 1,410
clk_bb insertion, both levels                478.5 to 550.6 ps    511.3 to 581.0 ps (limit 650)
clk_bb skew, both levels                     72.1 ps              69.7 ps (limit 120)
Clock slew at TT                             38.0 ps              44.8 ps
Port skew, clk_bb (SS)                       17.1 ps              16.9 ps
Static drop VDD, VDD_PRC, VSS                0.58, 1.46, 1.82%    0.60, 1.02, 1.28%
Drop with the domain off, VDD and VSS        0.64, 0.59%          0.65, 0.66%
Mutants, all and control                     93.3%, 95%           93.3%, 95%
===========================================  ===================  ===================

The top's own power rose by 0.61 mW while the whole design fell by 78.45 mW, four partitions at 19.77 mW
less each. The partition's new tree is 29 ps later on average (its slow view gives 178.0 to 220.6 ps at its
pins, against 157.0 to 193.1), and the top's tree, built by the same script, balanced its own registers to
it: 226 more clock buffers and 1.06 mW more clock-buffer power. The hold buffers of the pass-through stages
(67 to 791) and of the shift paths (135 to 565) follow from the same: in the class report their launch and
capture clocks part 89 and 76 ps above the flops, which is 9.4 and 8.0 ps of derate. A deeper top tree,
balanced to the later partition pins, would part neighbours higher, but release 1.2's class report kept no
parting points to compare with, and the cause was not traced further. The count stays within the top's goal
of 3,300.

Partition picture, release 1.2 (left, ``runs/images/prc_partition_1_2.png``) and 1.3
(``doc/images/prc_partition.png``): the same outline, SRAMs and pins; the lanes' band and the placement
density are much the same, since the netlist differs only in the store's six clock gates and the tree.

.. image:: images/prc_partition_1_2.png
.. image:: ../doc/images/prc_partition.png

Hand-off and CI
---------------

``make handoff`` in the clone of 2e0f98d collected the 1.3 set: 213 files in ``manifest.tsv``, with the new
partition GDS, LEF, Liberty views, netlists and SPEF, both levels' sign-off reports and the verdicts
``SIGNOFF PASS`` for both.

``make ci`` from a clean clone of bd35263 gave 28 passed, 1 failed in 1,971 s (33 minutes; longer than 1.2's
19, with the machine otherwise idle): ``part-flow-check`` read the partition's route stage, ``FAIL prc_partition
route hold WNS -0.4 ps``. Release 1.3's plan mends hold only where it misses until the ECO stage, so the route
stage's hold is not the partition's last word; the top's check already read its ECO stage. The step now runs the
partition's ECO stage and reads it (``PASS ... eco hold WNS 4.2 ps``, setup +15.7 ps, 0 router violations on
that build); ``check-flow-fail`` still fails on its planted cases. No whole CI run at that change was made in
this session. Why CI took 33 minutes was not looked into.

Unchecked or weak
-----------------

The SRAM figures rest on typical-only views and on what the macros' Liberty views charge per clock edge, so
the power saving and the paths through the SRAMs are estimates. The partition's control mutants fell from 95%
to 90%: mutant 95, a gate's enable stuck at 1, changes no output, and the unit bench that catches it
(``make part-unit-bench-fail``) is not one the sign-off command's mutant builds can run. The top holds 865 more
hold buffers than in release 1.2, and its flat hold between registers is +3.6 ps. DRC is sampled, as above.
The trials' subsets left out DRC, LVS, mutants and the bench; the release runs ran them all.
