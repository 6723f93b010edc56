halimede_prc: why the top's hold buffers rose from 2,064 to 2,929 at release 1.3
================================================================================

The top's RTL, constraints and flow scripts are the same at v1.2 and v1.3, apart from the shift-mode ECO's
setup margin (``git diff v1.2 v1.3 -- flow/halimede_prc rtl/top constraints/halimede_prc flow/lib`` shows that
change, the hold-class script's move to flow/lib, the partition's clock helpers and a scan case for chains that
start at a partition port). The partition changed, and with it the views that the top reads. Yet the hold
buffers were not added by the clock tree on the new views. They were added by the ECO stage's routed repair,
which at release 1.3 padded about 1,170 pass-through and scan endpoints that already met the 4 ps hold margin.

The release 1.2 rebuild
-----------------------

``make eco views top-eco`` in a clean build of 76129ca (tag v1.2), with 4 threads, ran in 19 minutes. The
partition's ECO DEF is release 1.0's (sha256 4f7c320f...), its LEF is 47ee58c1... as in both releases, and the
top's ECO DEF has sha256 da89f67d..., which is the DEF that release 1.2 signed off. The stage reports agree with
the release 1.2 record:

=============================  ===================  =======================
Figure                         Release 1.2 record   Clean build of 76129ca
=============================  ===================  =======================
Top ECO DEF, sha256            da89f67d...          da89f67d...
Hold buffers, top              2,064                2,064
Placed cells, top              58,855               58,855
ECO stage setup, hold WNS      +17.8, +4.0 ps       +17.8, +4.0 ps
=============================  ===================  =======================

Stage times of that build, from its logs:

===========================================  ==========  ==============================================
Stage                                        Wall time   Note
===========================================  ==========  ==============================================
Partition, synthesis to ECO, three views     2 min 6 s   release 1.0's layout
Top synthesis                                15 s
Top floorplan, grid                          18 s
Top placement                                1 min 43 s
Top clock tree                               1 min 17 s  1,868 hold buffers by its end
Top route                                    5 min 32 s  1,944
Top shift-mode ECO                           21 s        1,944
Top ECO                                      7 min 32 s  2,064 (120 added)
===========================================  ==========  ==============================================

Release 1.3's top ECO stage took 10 minutes 54 seconds in a clean CI build of release 1.3 (shift-mode ECO
ended 11:56:45, ECO 12:07:39) and added 1,933 hold buffers. Both ECO stages ran routed rounds up to round 7.

Hold buffers by class
---------------------

``flow/lib/hold_classes.tcl`` at adb3bb0 read each top's ECO database (release 1.3 from a full build of release 1.3,
release 1.2 from the clean build above). Its release 1.3 report equals the one that the release 1.3 record
quotes, figure for figure.

=============================  =======  =======  ====  ====  ===============  ===============  ======  ======
Class                          Buffers  Buffers  Ends  Ends  Launch, capture  Launch, capture  Depth   Depth
                               1.2      1.3      1.2   1.3   1.2, ps          1.3, ps          1.2     1.3
=============================  =======  =======  ====  ====  ===============  ===============  ======  ======
Pass-through, stage to stage   67       791      65    704   148.8, 151.3     89.0, 90.5       6.6     4.2
Shift paths (SI)               135      565      115   521   115.2, 119.3     75.8, 77.1       5.1     3.5
CSI SRAMs                      1,088    642      302   468   128.9, 152.8     102.5, 117.9     5.7     4.5
Ports                          772      784      377   393   (none)           (none)           (none)  (none)
ZF engine                      2        60       2     54    165.2, 164.9     133.3, 136.6     7.0     5.7
Pass-through to gather         0        56       0     47    (none)           108.1, 115.5     (none)  5.0
Corner turn, gather, the rest  0        31       0     28    (none)           (mixed)          (none)  3 to 5
Total                          2,064    2,929
=============================  =======  =======  ====  ====  ===============  ===============  ======  ======

Launch and capture are the mean clock arrivals at the fast corner after the cell where the two clock paths
part, over the buffers of the class. Every pass-through and shift path that holds a buffer starts and ends at a
top register, in both releases, so no partition pin lies on them.

Note that the buffered release 1.2 paths part higher (149 ps) than release 1.3's (89 ps). The class figures
describe the few paths that were buffered, not the tree, so we timed every endpoint of the two classes.

The endpoints before the ECO stage
----------------------------------

Each shift-mode ECO database was read as the ECO stage reads it (views, constraints, extraction, the port
budgets read again), and every D and SI pin of the pass-through flops and every SI pin of the top was timed
for hold at the fast corner, with the cell where its clock paths part:

====================================  =============  =============  =============  =============
Endpoints before the ECO stage        Pass-through   Pass-through   Shift          Shift
                                      1.2            1.3            1.2            1.3
====================================  =============  =============  =============  =============
Ends                                  4,287          4,286          15,276         15,276
Hold slack below 0                    0              0              0              6
Hold slack below 4 ps                 2              11             33             49
Hold slack below 8 ps                 52             131            166            181
Median hold slack                     20.3 ps        20.2 ps        19.9 ps        19.5 ps
Capture clock after parting, mean     50.8 ps        53.1 ps        6.6 ps         6.6 ps
Cells below the parting point, mean   2.43           2.55           0.28           0.30
Buffered by the ECO stage             2              773            37             487
====================================  =============  =============  =============  =============

The two trees part neighbouring registers at much the same height, and both layouts enter the ECO stage with
a handful of pass-through and shift ends under the margin. The slow corner was timed the same way and was never
worse than the fast one at these ends (none below 4 ps in either release).

The 1,170 ends of the two classes that release 1.3's ECO stage buffered had, before it, hold slack of:

===============  ====  =====  =====  ======  ======  ========
Slack, ps        < 0   0-4    4-8    8-12    12-16   16 and up
===============  ====  =====  =====  ======  ======  ========
Ends             6     54     247    480     347     36
===============  ====  =====  =====  ======  ======  ========

So 1,110 of them met the 4 ps margin already. Afterwards the worst path through each of the stage's 1,933
buffers reads 12 to 50 ps (1,290 between 20 and 30 ps), against 6 to 30 ps for release 1.2's 120. Release 1.2
had ends of the same kind that its ECO stage left alone: 1,309 pass-through ends whose clocks part 60 to 80 ps
above the capture flop, 186 of them under 12 ps, of which one got a buffer. Release 1.3 has 827 such ends, 114
under 12 ps, and 265 of them got buffers.

Cause
-----

The ECO stage repairs hold by the place-and-route tool's own routed repair (the hook under tools/) with a 4 ps
margin. Like ``repair_timing -hold``, it keeps slack in hand at ends that meet the margin narrowly, unless told
``-hold_missed_only``, which the clock stage already passes. We ran the hold repair alone, without routing, on
each shift-mode ECO database at 4 ps:

=======================  ============================  =============  ==============
State                    Hold repair                   Buffers added  Hold WNS after
=======================  ============================  =============  ==============
1.2 before ECO           ECO stage, as built           120            +4.0 ps
1.2 before ECO           ``-hold_margin 4``            1,587          +9.0 ps
1.2 before ECO           with ``-hold_missed_only``    106            +4.1 ps
1.3 before ECO           ECO stage, as built           1,933          +4.3 ps
1.3 before ECO           ``-hold_margin 4``            1,796          +9.2 ps
1.3 before ECO           with ``-hold_missed_only``    111            +4.1 ps
=======================  ============================  =============  ==============

Release 1.3's ECO stage behaved like the plain repair and release 1.2's like the missed-only one. The one
message of the routed repair that sets the two runs apart comes at release 1.2 alone: the wires are crowded, so
each round changes few cells and keeps little in hand. Its incremental global route overflowed by 3,539 tracks at release 1.2 and by 2,024 at release 1.3, where the
note is missing. The 1.3 top is a less crowded layout, because synthesis times the partition black box with its
slow view: on the 1.3 views it gave another netlist (47,273 cells against 46,806), and placement a layout
with 9% less wire. The rise therefore came from how much the routed repair keeps in hand, which turned on
the layout's congestion, and 1.2's low count owed as much to its crowded wires as to its clock plan. The
release 1.3 record (section Release 1.2 against release 1.3) put the rise down to neighbours parting higher in
a tree balanced to the later partition pins, and the survey above does not bear that out.

The numbers behind the less crowded layout:

=================================  ===============  ===============
Figure                             Release 1.2      Release 1.3
=================================  ===============  ===============
Synthesized cells, top             46,806           47,273
Wire length at the clock stage     825,406 um       752,520 um
Signal wire after the ECO stage    940,760 um       872,801 um
ECO global route overflow          3,539 tracks     2,024 tracks
=================================  ===============  ===============

The partition's views
---------------------

The new views moved the top's clock plan, but not enough to explain the buffers. Each range below is over the
pins of a bus, of each pin's least table value at the fast corner:

=====================================  =================  =================
Partition view, fast corner            Release 1.2        Release 1.3
=====================================  =================  =================
Clock insertion, min_clock_tree_path   96.1 to 109.2 ps   105.9 to 118.5 ps
Clock insertion, max_clock_tree_path   111.0 to 124.1 ps  124.7 to 137.2 ps
Clock insertion, slow view             157.0 to 193.1 ps  178.0 to 220.6 ps
Clock to output, out_data (least)      157.9 to 169.1 ps  171.9 to 190.5 ps
Clock to output, scan_out (least)      209.0 to 209.9 ps  205.2 to 232.1 ps
Hold constraint, in_data (least)       4.8 to 41.5 ps     22.9 to 55.5 ps
Hold constraint, scan_in (least)       16.7 to 34.8 ps    18.0 to 35.4 ps
clk_bb pin capacitance                 6.93 fF            9.45 fF
=====================================  =================  =================

The top's tree balances each partition pin, with its view's insertion, against its own registers. On the 1.3
views it reached the partition pins 5 to 11 ps later at the fast corner (early 179.5 to 185.3 against 190.2 to
192.1 ps) and put the top's registers about 52 ps later at the slow corner (mean 529.1 against 580.7 ps), with
707 buffers for clk_bb in place of 445 (636 leaf buffers against 371, depth 5 to 11 against 5 to 10). The
partition ports' budgets changed with the views, but the port class moved only from 772 to 784.

Proposed fix
------------

The change belongs in the ECO stage, not in the clock plan: the routed repair's hook under tools/ should pass
the missed-only hold option to the tool's routed repair, so that it mends only the ends under the 4 ps margin
whatever the congestion, as the clock stage does. The portable round in
``flow/halimede_prc/repair.tcl`` (``repair_round``) would take the same option on its ``repair_timing -hold``.
On the 1.3 state the trial above added 111 buffers, which would put the top at about 1,110 hold buffers against
2,929, with the flow's hold WNS at +4.1 ps as at release 1.2. The ends then keep only the 4 ps margin, so
sign-off hold should land near release 1.2's +2.1 ps rather than 1.3's +3.1 ps.

Not checked
-----------

The proposed option was tried on the unrouted state before the ECO stage only. No ECO stage with routing and no
sign-off has run with it, so the 1,110 is an estimate. Why the routed repair keeps little in hand on a crowded
layout is read from its message, not from its code. The endpoint survey covered the pass-through and scan input
pins, not the SRAM, port or ZF classes, whose changes (1,088 to 642, 772 to 784, 2 to 60) were not traced. The
trial scripts and the endpoint survey were run from a scratch copy of the hold-class script and are not kept in
the repository.

Release 1.4
-----------

The first top layout of release 1.4 with the final spare mix (b8683db) logged the crowded note at its ECO stage,
as release 1.2 did. Its rounds inserted 561 hold buffers, some of them in rounds that were taken back, and the
top holds 1,203 in all (hold class
report on the ECO stage: pass-through 43, shift 161, SRAM 490, ports 484, the rest 25), against 2,929 at
release 1.3 and the goal of 3,000. The stage took 6 min 37 s, against 10 min 54 s at release 1.3.

The cause lies outside the clock plan of release 1.2, so release 1.4 keeps that plan and its ECO settings as
they are. The missed-only option is the next change to the routed repair. It stays open until it has run
through a routed ECO stage and sign-off, since on a layout that the tool does not judge crowded it would leave
the ends with only the 4 ps margin.

Release 1.5
-----------

Release 1.5's top holds 2,349 hold buffers against release 1.4's 1,310. Its ECO stage (log of the release run,
clean checkout of 7e6e86e) entered the routed repair with 709 hold buffers from the clock and route stages and
154 ends under the 4 ps margin (hold WNS -12.3 ps). The repair's first round inserted 1,838 hold buffers and
ended at +5.0 ps, and its later rounds 39 more. The log has no note that the wires are crowded, which release
1.4's first layout with the final spare mix logged.

``make hold-trial-top`` (``flow/halimede_prc/hold_trial.tcl``) runs that first round's design and hold repair
alone, without routing, on the same state as the ECO stage, and was run on the release build of 7e6e86e:

=====================================  =============  ==============
Hold repair at 4 ps                    Buffers added  Hold WNS after
=====================================  =============  ==============
ECO stage, first round, as built       1,838          +5.0 ps
``HOLD_TRIAL_MODE=plain``              1,841          +5.0 ps
``HOLD_TRIAL_MODE=missed``             166            +4.1 ps
=====================================  =============  ==============

So release 1.5's rise has release 1.3's cause: on a layout that the routed repair does not judge crowded, it
keeps slack in hand at ends that meet the margin. The missed-only option would have added 166 buffers in place
of 1,838. The hold class report of release 1.5 was not made.

The missed-only option through the routed ECO stage
---------------------------------------------------

``make top-eco ROUTED_REPAIR_HOOK=tools/hooks/routed_repair_missed_only.tcl``, which passes ``-hold_args
[list -hold_missed_only]`` to the routed repair and is otherwise the ECO stage of release 1.5, ran on a copy of
the release build (the shift-mode ECO database of 7e6e86e), followed by ``make top-final`` and ``signoff run
signoff/halimede_prc.toml`` with only slack, clocks, electrical and parasitics, then only placement and power.
Not a release run: the other checks were not run, and the release keeps its repair.

======================================  ==================  ==========================
Figure                                  Release 1.5         Missed-only ECO stage
======================================  ==================  ==========================
Hold buffers, top (final DEF)           2,349               875
Hold buffers inserted by the ECO stage  1,877               199
ECO stage, setup and hold WNS (flow)    +18.5, +4.7 ps      +13.3, +4.1 ps
Sign-off setup slack                    +27.963 ps          +27.959 ps
Sign-off hold slack                     +1.04 ps            +1.118 ps (func, bypass and
                                        (shift, FF)         shift at FF alike)
slack, clocks, electrical, parasitics   PASS                PASS (69, 33, 19, 3 items)
Cell area, top                          10,187.4 um2        10,080.8 um2
Top cells' power (internal, switching,  44.68 mW            44.33 mW
leakage; sign-off power check)
ECO DEF, sha256                         0b16dffc...         773dbc76...
======================================  ==================  ==========================

The partial power run has no partition figures, so its power_mw (56.33 mW) is not the whole design's; the top's
own cells are compared above. The option keeps the sign-off slacks and takes 1,474 hold buffers, 106.6 um2 and
about 0.35 mW out of the top. It is the repair proposed for the next layout of the top; making it the ECO
stage's default changes the top's layout, so it waits for a release with a whole sign-off.
