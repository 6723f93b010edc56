Release 1.4: spare cells at both levels
=======================================

Release 1.4 adds groups of spare cells to the partition and to the top for a metal-only ECO after tapeout
(specification, section Spare cells). The RTL, the testbench, the constraints, the floorplans and the clock
plans are release 1.3's, and both levels were laid out again from placement. This record keeps the trials of
the placement script, every layout run that decided something (failed ones included), the release run and a
comparison with release 1.3's run at 2e0f98d.

Placement of the groups
-----------------------

The script was tried on release 1.3's saved grid stages of both levels, which have the rows, SRAMs, halos,
taps and regions of release 1.4 but no placed logic. Each trial placed the groups and was measured by the
farthest row site from the nearest cell of each kind, along x plus along y, over every row at 1 um steps
(g1 and g2 on release 1.3's placed cells instead of the row sites).

=====  ================================================  ==========  ============  ==========  ============
Trial  What changed                                      Partition   Farthest      Top         Farthest
                                                         groups      site          groups      site
=====  ================================================  ==========  ============  ==========  ============
g1     grid of radius 18, each point moved at most R/2   28          94 um         -           -
g2     rows paired across the pieces between SRAMs,      50          25.1 um       -           -
       moves up to 2R
g3     moves up to R/2, a second pass up to R unless a   32 (R 19)   22.4 um       68 (R 20)   29.8 um
       group stands near
g4     points along the clamp bands' edges first         32          22.4 um       71 (R 22)   25.4 um
g5     both rows at one x, holes filled while a site is  32          21.9 um       85 (R 22)   24.8 um
       beyond 25 um, first mix (2.61 um2 a group)                                  (2.2%)
g6     g5 with the final mix (one sdff, nand2 and nor2,  32          21.9 um       78 (R 22)   24.3 um
       2.07 um2 a group)                                 (1.23%)                   (1.59%)
=====  ================================================  ==========  ============  ==========  ============

Trial g1 paired only rows that followed each other in the database, so the pieces of row between the
partition's SRAM pairs never formed a pair and the upper two thirds of the partition had no group. In g3 the
top's clamp bands were left 12 um deep without a group, and sites along their outer edges lay 29.8 um from the
nearest one. The hole pass of g5 bounds the distance to every kind by the farthest corner of a group's box,
which is safe but takes more groups; with two scan flops, two NAND2 and two NOR2 a group the top needed 85,
over the ceiling of 2%. The final mix keeps one of each kind and two inverters.

Layout runs
-----------

Each run is the flow from placement on the working tree of its step. The partition's figures are sign-off's
where a sign-off subset ran, else the ECO stage's own; cell area is the final DEF's standard cells without
taps, fill and SRAMs, which is how sign-off's cell_area_um2 counts.

=====  ======================================================  =========  =========  =========  =========
Run    What changed                                            Setup, ps  Hold, ps   Power, mW  Cell area
=====  ======================================================  =========  =========  =========  =========
L1     partition, first mix (32 groups of 2.61 um2)            +20.6      +2.5       45.16      5,479
L2     top on L1's views, first mix (71 groups)                +18.7 (f)  +4.1 (f)   -          -
L3     partition, final mix (edc9523)                          +20.1      +3.0       45.53      5,522.3
L4     top on L3's views, stopped at the global-route gate     -          -0.19 (g)  -          -
L5     L4 with hold mended once more on the global routes      +18.5 (f)  +4.2 (f)   -          -
       (b8683db)
L6     partition, setup repaired on the global routes only     +20.2      +1.6       45.25      5,453.6
       where it misses (9708a32)
L7     top on L6's views (9708a32)                             +18.6 (f)  +4.1 (f)   -          -
=====  ======================================================  =========  =========  =========  =========

(f) is the flow's ECO stage on its own extraction, (g) the route stage's estimate on the global routes. L1 ran every sign-off check but the bench, mutants,
coverage and DRC: 22 passed. The spare flops' clocks are tied low and no check objected: constrained, clocks,
slack, structure, electrical, equiv, rtl and LVS passed with them in. L6 ran sign-off's timing and power.

L3 went into the first release run, at b8683db, which stopped at the partition: 26 checks passed and the
goals failed on cell area, 5,522.3 um2 against 5,505.6 (the goal then still took the first mix's spare area).
Against release 1.3 the layout held 348 more buffers and 183 more inverters. The route stage's setup repair
had found +1.05 ps on the global routes, where release 1.3 had +10.7 ps, and still ran: it resized 12,759
cells and added 1,150 buffers for +0.5% of area, for slack that no limit asks for, since the ECO stage keeps
the margin on extracted wires. 9708a32 runs that repair only where setup misses; L6 ended the ECO stage at
+14.8 ps (margin 15 ps), and its standard cells without the spares (5,387.4 um2) are below release 1.3's.
Sign-off's hold at the partition fell from +3.0 to +1.6 ps, still without negative slack.

L4 stopped before detailed routing because the route stage's gate requires hold met on the global routes.
The last setup repair and the incremental route after the hold repair had taken one corner-turn flop to
-0.19 ps; b8683db mends hold once more where it then misses (+0.6 ps in L5, +0.2 ps in L7).

The release run
---------------

``make signoff`` from a clean checkout of 9708a32 (tag ``v1.4``) rebuilt both levels and ran the sign-off
command at each, in 135 minutes while the top's DRC draws and a run of the own checks shared the machine::

    SIGNOFF PASS prc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS halimede_prc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures (top): cell_area_um2=10228 power_mw=238.23 setup_slack_ns=0.023206 hold_slack_ns=0.001638

Its DEFs equal runs L6 and L7 byte for byte (SHA-256 6a807c8a... and ef264509...), and the partition's LEF
equals release 1.3's (47ee58c1...). The goals passed at both levels (partition 4 of 4, top 11 of 11). Lock is
not applicable in a clean clone, which carries no copy of the specification's locked limits; ``signoff lock`` in
the working checkout passes.

The own checks of that checkout failed three times on the spare flops: the floorplan check and the scan trace
counted them as scan flops missing from the chains (32 in the partition), and the top's trace did the same for
the partition's. 5b58942 and 837c2fb judge spare flops apart, as off the chains, and both checks fail when a
chain flop is renamed as a spare. The clone was then moved to 837c2fb, which changes check scripts and records
alone (``git diff --stat 9708a32 837c2fb -- flow constraints rtl upf signoff`` is empty), and the own checks ran
on the same build. Of the 15 own checks, 14 passed in make signoff's own step at 837c2fb; scan-shift-top was
stopped there by hand by mistake, and its run of its own on the same build at 837c2fb passed (16 chains, 2,221
to 2,222 stages, 78 spare flops off the chains, 572 s). make design-figures-spares-fail saw the figures fail
on the partition without group spare_g016 (all eleven kinds beyond 25 um) and with a spare output on a net.
The first two goals of the partition's cell area, and the figures of the failing release run, are under Layout
runs.

DRC draws
---------

=============  ======  ==========================  =========================================================
Level          Draw    Windows checked             Result
=============  ======  ==========================  =========================================================
prc_partition  run     51 of 252                   PASS, 34,378 markers in 13 rules that stock blocks break
                                                   too, not judged
prc_partition  seed 2  51 of 252                   PASS, 36,044 markers in 13 such rules
prc_partition  seed 3  51 of 252                   PASS, 36,361 markers in 14 such rules
halimede_prc   run     281 of 1,404                PASS, 544,943 markers in 16 such rules
halimede_prc   seed 2  not finished                stopped after 121 of 281 windows, beside the release run
halimede_prc   seed 3  not finished                stopped after 121 of 281 windows, beside the release run
=============  ======  ==========================  =========================================================

The partition's draws ran on L6's GDS, which the release run rebuilt byte for byte. The top's two draws ran
on L7's GDS at 5 cores each beside the release run and would have ended after it; they were stopped so that
the run could finish, and judged nothing. The top's second and third draws of release 1.4 are therefore not
made.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are from the ``make signoff`` run at 2e0f98d, release 1.4's from the run at 9708a32. Power
by group comes from ``scripts/power_groups.py`` on sign-off's per-instance report at TT, hold buffers by class
from ``make hold-classes-part`` and ``make hold-classes-top`` on the ECO stage, spares, hold and clock buffers
from make design-figures, insertion and skew from make clock-skew.

Partition:

===========================================  ===================  ===================
Figure                                       Release 1.3          Release 1.4
===========================================  ===================  ===================
Spare groups, cells and tie cells            none                 32, 384 and 64
Spare area                                   none                 66.3 um2 (1.23%)
Spare cells by kind                          none                 32 of each, 64 inv
Farthest cell from a kind (x plus y)         none                 21.3 um (sdff, icg)
Workload power (TT)                          45.27 mW             45.25 mW (goal 45.8)
Per-instance report                          21.27 mW             21.25 mW
Power, SRAMs (Liberty)                       4.42 mW              4.42 mW
Power, registers                             7.03 mW              7.05 mW
Power, logic                                 7.41 mW              7.29 mW
Power, clock buffers                         2.20 mW (433)        2.28 mW (431)
Power, clock gates                           0.20 mW (56)         0.20 mW (56)
Power, hold buffers                          0.01 mW              0.01 mW
Power, spare cells                           none                 under 0.001 mW
Hold buffers                                 114                  136 (goal 528)
Hold buffers, ports, shift, SRAMs, other     78, 34, 1, 1         95, 35, 6, 0
Setup slack, every mode (SS)                 +20.0 ps             +20.2 ps (goal +18)
Hold slack, every mode (FF)                  +3.4 ps              +1.6 ps
Cell area                                    5,395.1 um2          5,453.6 um2 (goal 5,488.4)
Cell area without the spares                 5,395.1 um2          5,387.4 um2
Signal wire                                  271,360 um           267,010 um
clk_bb port skew (SS)                        14.6 ps              12.6 ps
Static drop VDD, VSS                         0.14, 0.18%          0.20, 0.23%
LEF                                          47ee58c1...          equal byte for byte
===========================================  ===================  ===================

Top and both levels:

===========================================  ===================  ===================
Figure                                       Release 1.3          Release 1.4
===========================================  ===================  ===================
Spare groups, cells and tie cells, top       none                 78, 936 and 156
Spare area, top                              none                 161.5 um2 (1.60%)
Spare cells by kind, top                     none                 78 of each, 156 inv
Farthest cell from a kind (x plus y)         none                 24.6 um (sdff, icg)
Workload power, whole design (TT)            239.58 mW            238.23 mW (goal 242.0)
Power, top (per-instance report)             46.50 mW             45.24 mW
Power, registers                             16.36 mW             16.36 mW
Power, clock buffers                         7.93 mW (788)        6.38 mW (475)
Power, clock gates                           4.00 mW (1,589)      4.05 mW (1,539)
Power, hold buffers                          0.61 mW              0.24 mW
Power, other logic                           9.75 mW              10.36 mW
Power, CSI SRAMs                             7.85 mW              7.85 mW
Power, spare cells                           none                 0.001 mW
Hold buffers, top                            2,929                1,310 (goal 3,000)
Hold buffers, pass-through stages            791                  92
Hold buffers, CSI SRAMs                      642                  461
Hold buffers, shift paths                    565                  121
Hold buffers, ports                          784                  624
Hold buffers, ZF and the rest                147                  12
Setup slack, top, every mode (SS)            +37.0 ps             +23.2 ps (goal +20)
Hold slack, top, every mode (FF)             +3.1 ps              +1.6 ps
Flat hold between registers                  +3.6 ps              +3.5 ps (shift mode)
Cell area, top                               10,167.2 um2         10,228 um2 (goal 10,379.5)
Signal wire, top                             872,801 um           915,550 um
clk_bb insertion, both levels                511.3 to 581.0 ps    553.6 to 609.9 ps (limit 650)
clk_bb skew, both levels                     69.7 ps              56.3 ps (limit 120)
Clock slew at TT                             44.8 ps              41.5 ps
Port skew, clk_bb (SS)                       16.9 ps              11.0 ps
Static drop VDD, VDD_PRC, VSS                0.60, 1.02, 1.28%    0.64, 1.02, 1.28%
Drop with the domain off, VSS                0.66%                0.56%
Mutants, all and control                     93.3%, 95%           93.3%, 95%
===========================================  ===================  ===================

The spares draw almost nothing, since their inputs never move. The whole design fell by 1.35 mW, most of it
in the top's clock buffers (313 fewer) and hold buffers: the top's ECO stage took the path that mends only
missing ends, as at release 1.2 (cause record ``halimede_prc_hold_classes_1_4.rst``), and the tree was built
with fewer buffers on the new placement. Setup margin at the top fell from +37.0 to +23.2 ps and hold at both
levels to +1.6 ps, with no negative slack in any mode. The top's 1,310 hold buffers are those of the sign-off
layout, counted by make design-figures; its hold class report reads 1,310 as well.

Pictures, release 1.4: ``doc/images/prc_partition_spares.png`` (the partition, every spare group ringed) and
``doc/images/halimede_prc_spine_spares.png`` (the top's spine, with the four clamp regions filled red).

.. image:: ../doc/images/prc_partition_spares.png

.. image:: ../doc/images/halimede_prc_spine_spares.png

Unchecked or weak
-----------------

The top's second and third DRC draws were not made. No ECO has been made with a spare, so the rules of the
integration notes are untried. The top's spare flops reach 24.6 um from the farthest cell, close to the
bound. Hold slack is +1.6 ps at both levels, the smallest since release 1.0. The partition's spare-cell
equivalence fault is planted at the partition only; the top runs the same step on its proof. The SRAM figures
rest on typical-only views, as before. CI passed from a clean clone at 65a96c1 (33 of 33) but took 56 minutes on
a shared machine, so its target of 25 minutes is not shown (``ci_times.rst``).
