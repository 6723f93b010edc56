prc_partition: outline at 63% utilization
=========================================

The first routed partition at LANES 12 filled only 47.1% of its planned 190.08 x 156.06 um core, against the
specification's 63% (cells, taps and SRAMs over the core, on the routed partition). These runs set the outline
that is now frozen. The SRAM row stays on the outer (north) edge in three mirrored pairs, the pins stay on the
spine (south) edge, and the grid is unchanged.

Outline
-------

The SRAM row sets the width. Six SRAMs of 16.72 um and two gaps of 2.16 um between pairs take 104.64 um, and the
channel inside each pair stays at about 22 um for its bank multiplexer and hold buffers, which gives 3,150
sites (170.10 um). The height then follows from the routed area. The rows below are the routed figures of the
RTL with the row-sum and lane changes in, on the first try of the new width (483 rows):

==============================  ==================================
Item                            Value
==============================  ==================================
Cells and taps (routed)         5,513 um2
SRAMs (LEF)                     8,427 um2
Core at 63%                     13,940 / 0.63 = 22,127 um2
Height                          22,127 / 170.10 = 130.08 um
Rows                            482 (130.14 um)
Core                            170.10 x 130.14 um (22,137 um2)
Die (four-row margin)           172.26 x 132.30 um
Channel inside a pair           21.8 um
==============================  ==================================

The top's die is then two partitions and the 10 um channel across and two partitions and the 92 um spine up,
about 354.5 x 356.6 um (aspect 1.01).

Results
-------

===============================  ============  ============  ============  ============  ============
Figure                           190 x 156     170 x 130.4   170 x 130.4   170 x 130.1   170 x 130.1
===============================  ============  ============  ============  ============  ============
Placed cells (no taps, fill)     36,881        37,095        36,983        38,054        37,125
Taps and end caps                3,821         2,737         2,737         2,732         2,732
Cell area (taps included)        5,550 um2     5,523 um2     5,513 um2     5,593 um2     5,561 um2
Utilization                      47.1%         62.9%         62.8%         63.3%         63.2%
Slow-corner WNS                  +0.4 ps       -12.1 ps      +19.8 ps      +11.8 ps      +13.5 ps
Slow-corner TNS                  0             -119.5 ps     0             0             0
Fast-corner hold WNS             +6.5 ps       +8.1 ps       +6.9 ps       +7.6 ps       +5.4 ps
Router violations                0             0             0             0             0
===============================  ============  ============  ============  ============  ============

The first two columns are the RTL from before the row-sum change (b58b89a), the next two that of 770a2d2, and the
last that of 7bfaa3d (25-bit products and 27-bit row sums, 34,104 cells at synthesis against 33,002). The last
two columns are the frozen outline. In the last run the tree reaches 5,073 sinks in 200 to 213 ps (13 ps skew),
the signal wire is 267,751 um, and SLVT is 361 cells (1.0%). The floorplan and scan check passes on its routed
DEF.

On the first try of the smaller core, with the older RTL, every miss started at the row-sum phase register, as on
the first routed partition::

    u_row_sum.phase[0] -> u_row_sum.unit_im[46]      -12.05 ps (routed, slow corner)

That database served to try the new ECO stage. It freed SLVT, resized 48 cells (42 of them to SLVT), added 91
hold buffers, routed 403 nets again and reached +0.3 ps setup and +10.5 ps hold with no router violations. The
RTL then registered the row-sum selects a cycle early and copied the lane operands, and the worst paths moved to
the operand fan-out into the first multiplier stage with 12 ps to spare::

    u_fanout.gen_lane[1].sample[15] -> gen_lane[1].u_lane.im_re_low[11]    +11.76 ps

With both corners met the ECO stage passes the routed database on unchanged.

Sign-off also found bist_start and in_valid driving logic straight from their pins, so placement now puts a
buffer on every switching port. That run is part of the last two columns.

SRAM clocks
-----------

The tree builder put the six SRAMs on the same tree as the registers. At the slow corner their clock pins see
210 to 214 ps, inside the registers' 200 to 215 ps (mean 207 ps), so they are not early (run at 770a2d2). The
flow adds 1,000 to 1,800 hold buffers, which is high, but of the 1,498 hold chains of that run only 20 end at an
SRAM pin. Of the rest, 779 end at scan inputs (neighbours on a chain clocked from different leaves) and 562 at data pins, mostly the registers behind
the in_data and coef_data ports, whose minimum input delay is 0. Moving the SRAM clock pins to the register tree
would not touch either group, so the tree is left as it is.

Notes
-----

One row less changed the count by about 1,000 cells, most of them hold buffers from the repair after global
routing, so utilization will move by a few tenths of a percent from run to run. The derivation uses the routed
area of the 483-row run, and the frozen outline came out at 63.3%. Slack here is from the router's extraction,
and sign-off's own figures are in ``prc_partition_signoff.rst``.
