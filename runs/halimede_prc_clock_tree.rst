halimede_prc: clock tree balanced to the partitions' insertion
=============================================================

clk_bb enters at the south-west pin and runs on M7 straight north over u_part2 into the spine, then east to
the spine centre, where an H-tree of BUFx24 reaches four leaves, one beside each partition's clock pin. The
partition pins and the top's registers of each quadrant hang on its leaf. The top's registers must arrive
together with the partitions' own registers, which sit one partition tree (about 150 to 185 ps at the slow
corner, by the partition's first timing view) behind its pin, all within 650 ps and with at most 120 ps
between any two clk_bb registers of both levels.

The runs below used the netlist of the scan record and the placeholder partition abstract. Its timing views were
given the min_ and max_clock_tree_path arcs of the partition's first real views (150 and 185 ps slow, 92 and
110 ps fast), so the tree builder and the report count the partition's inside. The figures at the partitions
are therefore estimates.

First version
-------------

The first clock script reached the partition pins in 236 ps but left registers up to 730 ps, about 500 ps of
skew, and stopped hold repair at 10,570 buffers. Its log shows the cause. Every clock gate's net was built as a
tree of its own in the same call as the leaf trees, so the leaves saw each gate as a plain sink, and the 171
gated branches (12,000 of the 13,700 registers) came 200 to 260 ps after the ungated ones::

    clock_leaf_south_west_out  Sinks 769   Latency 91.8 - 118.1 ps
    _014667_                   Sinks 96    Latency 257.3 - 260.4 ps    (one gate's tree)

The gated trees were that deep for two reasons. The platform estimates clock wires at 51 ohm/um, against 19 on
M5, and the placer strings each pass-through stage's 96 flops along the spine, so one gate's register spans up
to 268 x 66 um.

Fixes
-----

1. Clock wires are estimated as M5 (``set_wire_rc -clock -layer M5``).
2. The gated trees are built first, then the leaf trees. The second call counts the time behind each gate as
   its insertion, and the partition's arcs likewise, and balances all of them.
3. The CSI SRAMs come off the clock during the build and join the last-level net nearest their clock pin, so
   they arrive with the registers around them and not on a tree of their own.

That met both limits, but hold repair still hit its buffer limit. Of 4,450 failing hold ends, about 2,250
were stage to stage in the pass-through line and about 980 inside the ZF engine, mostly by 5 to 25 ps. Timed
afresh on that tree, 4,996 ends failed with the 5% derates and 1,421 without them: the misses came from the
derates on the long, separate branches of neighbouring registers, not from skew in the tree.

4. A clock gate whose flops span more than 40 um is copied, one copy for each 40 um column of them, placed at
   their centre (240 copies), so neighbouring stages part only near their flops.

That left 3,014 failing ends. Timed afresh, 1,943 of 3,117 were shift paths, whose order by location crossed
from one gate's branch to another at almost every step.

5. After the tree each segment's runs are walked again one last-level clock net at a time, nets and flops in
   order of nearness (scan.tcl, reorder_scan_segments).

Then repair_design (for the new enable and shift wires), setup repair and hold repair run on the tree.

Results
-------

Arrivals are late arrivals of clk_bb at the slow corner with the late derate (clock.groups.txt). A
partition's registers are its pin's arrival plus the 150 to 185 ps of its own tree.

==============================  ==============  ==============  ==============  ==============
Figure                          First version   Fixes 1-3       Fix 4           Fixes 4-5,
                                [1]                                             repair
==============================  ==============  ==============  ==============  ==============
Top registers                   236-730 [2]     532-612         543-607         543-612
CSI SRAM clock pins                             560-580         564-574         565-575
Partition pins                  236             370-417         364-408         365-409
Partition registers                             555-602         549-593         550-594
Spread, both levels             about 500       81              64              69
Failing hold ends                               4,450           3,014           1,401
Hold buffers                    10,570          10,946 [3]      10,981          6,634
==============================  ==============  ==============  ==============  ==============

[1] Older netlist, from the log and reports of the first clock run. [2] Network latency, both corners mixed.
[3] Repair stopped at its limit with hold at -35 ps.

After the last run, timed afresh on the saved database:

=============================  ===========  ===========
Figure                         Slow         Fast
=============================  ===========  ===========
Setup WNS                      -457.2 ps    -192.6 ps
Hold WNS                       +19.8 ps     -6.1 ps
Setup TNS                      -39,181 ps
=============================  ===========  ===========

The four hold misses are stream0 inputs into the ingress (-6.1 ps at most). The setup misses are outside the
tree::

    u_zf_engine (449 ends)       -248.6  the engine's own stages, RTL being reworked
    scan_in -> first flops       -457.2  the functional mode's 354.5 ps budget on scan ports
    u_power_seq -> scan_out      -399.1  iso_n through the scan_out clamps, the same budget
    u_mbist                      -254.0  one path
    u_ingress -> u_corner_turn   -182.4  four paths
    stream*_valid, stream*_ready  -49.3  logic between a port and a far register

Most of the insertion is ahead of the leaves. The port's BUFx4 drives 160 um of M7 over u_part2, and the first
buffer in the spine sees a 326 ps edge, so 211 ps pass before the trunk's first output and 413 ps before a
leaf's. The leaf trees add 130 to 200 ps. Stronger drive at the pin, or one trunk buffer fewer, is where margin
under 650 ps can still be found.

On the partition's own views
----------------------------

Once the partition's outline was frozen and its views were written, floorplan, grid, placement and
the tree ran again with them (172.26 x 132.3 um, 148 to 188 ps inside at the slow corner) and with the netlist of
the top's synthesis target (43,065 cells, 14,485 registers). The die is now 357.70 x 358.83 um. Nothing in the
scripts changed for it.

==============================  ==============
Figure                          Value
==============================  ==============
Top registers                   511-565 ps
CSI SRAM clock pins             559-562 ps
Partition pins                  336-351 ps
Partition registers             524-540 ps
Spread, both levels             54 ps
Clock gate copies               194
Failing hold ends, buffers      1,515, 5,762
Setup WNS, TNS (slow)           -393.7 ps, -18,656 ps
Hold WNS (fast)                 -2.7 ps, one end
==============================  ==============

The chains are 885 or 886 flops long, with the same two lockup latches. The worst setup paths are now the
partitions' scan outputs through their clamps to scan_out (-393.7 ps), the functional mode's budget on scan
ports again, and the ZF engine is down to -90.8 ps over 388 ends. Routing was not started, since timing at the
tree stage is not near closure.

Unchecked
---------

Flat timing with the partition's netlist and parasitics (the spread at the partitions rests on the view's two
arcs), routing, and the shift mode. The stage summary's WNS lines come from the flow library's worst_slack_at,
which takes the first path and not the worst, so the figures above were read with worst_slack. Setup repair
after the tree stops early because of the far misses in the ZF engine: a run that let it go on closing the
other ends reached -15,263 ps of TNS in place of -39,181.
