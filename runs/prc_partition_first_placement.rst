prc_partition: first placement
==============================

This is the first placement of the partition's RTL at LANES 10 on the planned core of 190.08 x 156.06 um. The
flops were swapped to scan flops after the floorplan, four chains were stitched after a first global placement,
and the placement was then redone with timing and repaired at the slow corner.

=========================  ==================
Figure                     Value
=========================  ==================
Placed cells (no taps)     32,560
Instances with taps        36,381 and 6 SRAMs
Cell area (taps included)  4,911 um2
Utilization                45.0%
Slow-corner WNS, TNS       +26.5 ps, 0
Fast-corner hold           -9.8 ps
Scan chains                1,097 to 1,098 flops
=========================  ==================

Clocks are still ideal, so the hold figure only shows where repair will be needed after the tree (the SRAM write
data pins want 58 ps of hold at the fast corner).

The worst paths fall in two groups, both met::

    u_fanout.operand_sample[230] -> gen_lane[0].u_lane.im_re_low[17]      21.82
    u_row_sum.count_delay[2][2]  -> u_row_sum.unit_im[74]                  22.67

The first is the operand fan-out into the first multiplier stage. In the second, a row-sum control register
drives a select through two buffers (27 loads) ahead of a 24-bit add in the same cycle, so about 190 ps go before
the adder starts. It is the first place to look if the tree's skew takes the margin.

The utilization is well under the 63% target because the cell count is half the estimate. At this count a core
of about 21,200 um2 would give 63%. The outline waits for LANES to be set from these counts.

The clock tree that followed reached 4,396 sinks in 203 to 214 ps (skew 10 ps, within the 300 ps allowed
inside the partition). After repair the slow corner kept +12.3 ps of setup slack and the fast corner +6.5 ps of
hold slack, with 834 hold buffers, most of them on the SRAM inputs.

=========================  ==============  ==============
Figure                     Placement       Clock tree
=========================  ==============  ==============
Slow-corner WNS            +26.5 ps        +12.3 ps
Fast-corner hold WNS       -9.8 ps         +6.5 ps
Cell area                  4,911 um2       5,042 um2
=========================  ==============  ==============

The early sign-off run on the placed DEF passed its lock, placement (taps), sdc, constrained and exceptions checks
in all three modes. Its first try failed exceptions, because the case analyses had two-word labels where the
check wants a reason of three words or more.

Placing again from the same power-grid database gave exactly these figures. An earlier run of the same
netlist, before the picture script changed and the chain restarted at the floorplan, gave 36,101 instances and
+21.8 ps; what moved it was not found.
