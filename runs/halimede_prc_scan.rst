halimede_prc: scan chains through the partitions
===============================================

The top has 16 chains. Chain c enters at scan_in[c], runs through a segment of top flops, and then into chain
c mod 4 of partition c div 4, whose scan output the RTL already returns through its clamp to scan_out[c]. The
flow finds each partition scan input's port from the netlist, cuts the join and puts the segment in between.
This run used a netlist synthesized from the working-tree RTL with a local copy of the synthesis script
that allows the asynchronous-reset flop (43,212 cells, 13,740 registers), and the placeholder partition views.

How the segments are made
-------------------------

The floorplan swaps every plain flop for its scan twin, except the TAP's flops (everything behind tck), which
stay plain and off the chains. The reset synchronizers' flops have an asynchronous reset and have no scan twin,
so they stay off as well. After a first global placement the scan flops are shared out by location: the north
and south halves of the spine, each cut at its median x, go to the partition they face, and each share is cut
into four strips from west to east, one for each of that partition's scan inputs in pin order.

A strip is walked one clock at a time, with clk_bb last, so every segment enters its partition on clk_bb. The
clk_fb flops of the feedback front end fell into two strips, and each got a DLLx1 lockup latch on clk_fb where
clk_bb takes over. No run of one clock ends on a synchronizer's first stage (``*_sync.stage1``), because such a
stage may feed only its second stage. Once the clock tree stands, the clock stage walks each run again one
last-level clock net at a time, so that neighbours in a chain share their clock path (see the clock tree record).

Result
------

==============================  ==============================================
Item                            Value
==============================  ==============================================
Scan flops at the top           13,429 (TAP's flops excluded)
Segment length                  839 or 840 flops, every chain
Lockup latches                  2 (chains 11 and 12)
Segment ends                    clk_bb flop, into u_part(c/4).scan_in[c%4]
scan_en tree                    13,844 sinks, fanout at most 24
test_mode tree                  17 sinks, fanout at most 7
==============================  ==============================================

Each chain was traced from its port on the placed and on the clock-tree database (through the buffers and
inverters that repair put on the shift paths) to the right partition pin, with one clock change where a
lockup latch stands and none elsewhere.

The scan_en tree is 32 buffers deep at its longest, which repair built for fanout alone. That is harmless at
the 10 ns shift clock, but a tree built for balance would be shorter.

Not run
-------

The shift simulation through the 16 chains (top segment and partition chain together), and the shift mode's own
timing. The placeholder views have no scan paths inside the partitions.
