halimede_prc: new RTL through the tree, a taller spine, and the first routed top
===============================================================================

The top ran again from synthesis with the pipelined ZF engine, the ingress whose stream ready comes from a
register, the MBIST start gated by the sequencer, and the constraints that make the scan ports false in func
and bypass. Synthesis aims at 93% of each period and gave 43,498 cells and 14,487 registers, with the engine's
chunk products 131 to 157 ps short by its own estimate of the layout. The first runs used the partition's views
at RTL 770a2d2, the last ones the views rebuilt with its 25-bit products. Both have the same outline.

Lockup at the scan ports
------------------------

The early sign-off run on the tree-stage DEF found two crossings from clk_bb to clk_fb with no bound::

    fail crossings/func: clk_bb to clk_fb: no bound on the paths to u_fb_fifo.slot[10].word[16]$_DFF_P_/SI,
      u_fb_fifo.slot[2].word[1]$_DFF_P_/SI

Both are the first flop of chains 11 and 12, and the DEF shows scan_in[11] and scan_in[12] wired straight to
them. The scan ports are timed on clk_bb, so the hand-over from the port to a clk_fb flop is a clock change,
and the false path on scan_in in func and bypass left it unbounded. The segment stitching now puts a DLLx1 on
clk_bb between the port and a first run of another clock, as it already did where clk_fb hands over to clk_bb.
The chains now hold four lockup latches. The partition's chains are stitched by another procedure and did not
change. The early run on the new placement passed every item (lock, placement, exceptions, constrained 26 of
26, sdc 31 of 31).

Placement and tree
------------------

==================================  ===========  ===========  ===========
Figure                              92 um spine  92 um spine  120 um spine,
                                    first run    again        80 um gap
==================================  ===========  ===========  ===========
Placement WNS, TNS (ideal clocks)   -14.0, -143  +3.8, 0      +1.1, 0
Placement hold (ideal clocks)       -4.8         -4.8         -5.8
Tree setup WNS, TNS                 +1.2, 0      -49.3, -2645 -45.0, -1941
Tree hold WNS                       +5.0         +2.6         +6.3
Registers, both levels              501-556      490-565      530-605
Spread                              55.1         75.3         74.2
Hold buffers                        4,709        3,898        6,204
==================================  ===========  ===========  ===========

Slack is in ps at the slow corner (hold at the fast one), and arrivals are late arrivals of clk_bb in ps. The
first column used the netlist before the MBIST change. The tree's worst paths repeat from run to run::

    u_zf_engine.u_writer.coef_data[65] -> u_corner_turn.part[1].coef_data_q[65]   -45.0
    u_rst_bb_sync.stage2 -> stream1_ready                                          -34.1
    u_zf_engine.u_elim.u_cmul.y3[1] -> k3_chunk[0][28]                             -26.5
    u_zf_engine.u_gram.y2[1] -> p2_chunk[0][20]                                    -24.3

No settings were swept for these, since each has a cause in the RTL. Stream ready is a register ANDed with
the synchronized clk_bb reset, which reaches the west pins through the tree of a net with 14,000 loads. Every
coefficient bit is one register that feeds four partitions' input bands up to 250 um apart. The engine's 24 x 6
chunk products end in a full carry chain, and met at placement by 3.8 ps before the tree's derates.

Global routing
--------------

The first global route of the top overflowed (66,807 tracks over capacity at the 25% layer adjustment, and
still 26,603 at 10%). The CSI SRAMs are 84 um tall, and with a spine of 92 um only M6 and two 4 um strips
carried wires across them. The nets whose pins lie on both sides of each SRAM column number about 2,050,
against room for about 1,230. At 445 rows (120.15 um) the route had no overflow, but the engine's nets were
led round its 40 um gap, and its operand selects came out 610 ps late. An 80 um gap took that to -109 ps
before repair. A repair_design on the global routes added 21,690 buffers and the incremental route then
overflowed, so the stage now repairs timing only, as the partition's does.

=====================================  ================  ================  ================
Figure                                 92 um spine       120 um, 40 um     120 um, 80 um
=====================================  ================  ================  ================
Overflow                               66,807 tracks     none              none
Edges over the adjusted capacity                         10,169            5,670
Setup WNS before repair                                  -609.8            -118.8
Setup WNS, hold WNS after repair                                           -78.0, -5.8
=====================================  ================  ================  ================

The die is now 357.70 x 386.91 um (aspect 1.08). The stage stopped at its gate, which asks for setup within
-14.2 ps. The worst ends at global route were the synchronized reset into the MBIST and the parser (-78 ps)
and the engine's stores and selects (-50 to -71 ps).

Routed past the gate
--------------------

So that the GDS, the checks and sign-off could run, the rest of the stage ran by hand from the saved
global-route database: detailed routing on M2-M7, fill and extraction. The router ended with no violation. The
ECO stage then ran on the routed database.

==============================  ==============  ==============
Figure                          Routed          ECO
==============================  ==============  ==============
Setup WNS, TNS                  -48.2, -3872    -33.3, -399
Hold WNS                        -0.4            +7.4
Router violations               0               0
Placed cells                    62,895          65,231
Cell area (taps included)       10,563 um2      10,790 um2
==============================  ==============  ==============

After the ECO the misses are stream ready behind the reset (-33.3 ps), the CSI SRAM read into the MBIST
compare (-20.8 ps) and the engine's chunk products and reciprocal (-11 to -15 ps). Six scan_en pins of copied
clock gates break the slew limit (up to 666 ps against 320).

Unchecked
---------

The route stage does not pass its own gate, so this routed database is not one that make rebuilds, and CI
still runs the top only to the tree. The figures at the partitions rest on their timing views. The IR drop
on the taller spine has not been run apart from sign-off.
