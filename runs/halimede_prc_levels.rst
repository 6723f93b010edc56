Both levels flat: timing, clk_bb skew and the drop with the partitions off
==========================================================================

The top's sign-off times the partitions through their Liberty views, counts clock skew over the top's own
registers only, and takes every supply as on. Three of the project's own checks (``scripts/levels.mk``) cover the rest:
timing of both levels read flat, clk_bb insertion and skew over every register and SRAM clock pin of both
levels, and the static drop of the top with the partition domain off. This record is their first runs, on the
top's clock tree database with wires estimated from its placement, and then on the first routed top.

How the checks read the layouts
-------------------------------

The top's netlist is written from its newest stage (clock tree, routing or ECO) and the partition's netlist and
SPEF come from its sign-off run, or from its routed stage where that is newer. A routed top brings its own
extracted SPEF; until then its wires are estimated from the placement, as the flow does, and written to a SPEF.
Both are copied to ``build/levels`` first, because the flows of both levels were rebuilt several times during
this work and a check must never mix two layouts.

The first flat link merged every boundary net into one, and the top's SPEF then found no partition pins at all.
With the hierarchy kept, each boundary net gets its top part from the top's SPEF and its inner part from the
partition's, read once for each copy under ``u_part0`` to ``u_part3``. For example ``u_part0/bist_done`` carries
2.9 fF of estimated top wire and 1.0 fF inside the partition. Read back from its SPEF, the estimate gives the
same clock arrivals as the flow's own session (633.0 ps at the latest register in both).

The router's timer runs each flat session in about 25 s. As a cross-check, OpenSTA alone read the same files
for func at the slow corner (7.7 minutes) and gave the same WNS (-8.78 ps), the same arrivals at the latest
top and partition registers (643.8 and 626.1 ps) and a TNS of -65.6 ps against -70.3 ps.

Flat timing is judged at the slow corner for setup and the fast corner for hold, one corner a session, in each
of the three modes with the top's SDC of the mode, its 5% derates and 21/8 ps uncertainty, and 10% on the
partition SRAMs, which the top's SDC does not name. Besides WNS and TNS it reports the worst path out of the
partitions, into them, inside them, between any two registers, and from or to a port. A session fails on
negative slack in any of these but the last. The port budgets of the top's SDC count from the mean clock arrival
of the registers, and a flat session takes that mean over both levels, while the top's sign-off takes it over
the top's registers alone. On the routed top this moved the stream input hold by about 14 ps
(``stream0_data[22]`` at -14.3 ps flat), so port paths are reported here and judged by the top's sign-off. A path out of a partition does not only end at a register: ``out_valid``
goes through its clamp to the enable of the gather's result clock gate, and that is the worst path out (the
first version looked at registers only and missed it, which the failure case below showed).

For the drop, a testbench of the project's own (``tests/levels/bypass_tb.sv``) runs the top's gate netlist in the
simulator with every partition replaced by a model whose outputs are X. The power controller holds sleep,
acknowledge and no power-good from reset on, so the sequencer goes straight to its off state with isolation on,
and all four streams run random data through the pass-through line at one beat per cycle. Every chain beat is
compared with its stream beat. The 1,000-cycle window is dumped at the netlist's own level only (52 MB; with the
cells' insides it was 412 MB), and it ends the run, so that the dump holds traffic alone (a closing ``$dumpoff``
writes every net as X). Power is
computed at the slow corner from that activity (223,323 pins annotated, none left), the partitions draw nothing
and the two CSI SRAMs count at 6 mW each. The grid's static drop is then solved on VDD and VSS, fed at the bump
points that the top's grid stage writes.

Results on the clock tree stage
-------------------------------

Both flows were rebuilt during this work, so the checks ran on two pairs of layouts. The last pair is the top's
clock tree database of 15:22 with the partition's second sign-off run (its layout routed at 15:22); the earlier
pair is the clock tree database of 15:05 with the partition's first sign-off run.

=====================================  ==================  ==================
Figure                                 Earlier pair        Last pair
=====================================  ==================  ==================
func setup WNS, TNS (slow)             -42.2, -2,620 ps    -8.8, -70 ps
func hold WNS (fast)                   -4.6 ps             +1.3 ps
Setup out of, into, inside partitions  +274.5, +125.2,     +290.6, +120.5,
                                       +15.1 ps            +17.9 ps
Hold out of, into, inside partitions   +42.0, +52.6,       +41.1, +38.5,
                                       +8.0 ps             +7.1 ps
shift setup WNS (slow)                 +261.9 ps           +85.3 ps
clk_bb insertion, both levels          546.0-633.0 ps      580.3-643.8 ps
clk_bb skew, both levels               87.0 ps             63.4 ps
VDD drop, partitions off               1.414% (8.91 mV)    1.274% (8.03 mV)
VSS drop, partitions off               1.320% (8.31 mV)    1.251% (7.88 mV)
=====================================  ==================  ==================

Bypass timing equals func on every path that does not leave a partition. No path leaves one in bypass, because
the case analysis holds every clamp's enable at 0. Every timed net had parasitics in every session.

The setup misses of the last pair are top paths that the top's own flow and sign-off also see::

    -8.78  u_zf_engine.u_gram.y1[13] -> u_zf_engine.u_gram.p1_chunk[3][19]
    -7.73  stream3_valid -> u_ingress.ready_q[0]

None of the misses crosses the boundary. The worst paths inside the partitions meet with 18 ps (setup) and 7 ps
(hold), as in the partition's own routed timing. The clock tree meets both limits, but the latest register
(``u_passthrough.stage[10].chain[2].data_q[65]``) is only 6 ps under 650 ps:

===================  =======  ==============  ==============
Group                Sinks    First (ps)      Last (ps)
===================  =======  ==============  ==============
Top registers        13,622   580.3           643.8
CSI SRAMs            2        620.8           628.5
Partition registers  20,268   580.8           626.1
Partition SRAMs      24       590.4           620.3
===================  =======  ==============  ==============

The drop with the partitions off is well inside the top's 2.0%. The grid carries 52.9 mW, of which 12 mW is the
two CSI SRAMs counted as active, although the workload leaves them idle.

Results on the routed top
-------------------------

The top's first routed database (16:08, 62,895 placed cells, no router violation) came with its own extracted
SPEF, and the partition was that of its second sign-off run. The flat figures agree with the top's own routed
timing (setup -48.2 ps, hold -0.4 ps), and no miss crosses the boundary or lies inside a partition:

=====================================  ====================  ====================
Figure                                 Setup (slow)          Hold (fast)
=====================================  ====================  ====================
func WNS, TNS (ports included)         -48.2, -3,959 ps      -14.3, -199 ps
Between registers                      -48.2 ps              -0.4 ps
From and to ports (not judged here)    -43.8 ps              -14.3 ps
Out of the partitions                  +293.4 ps             +30.9 ps
Into the partitions                    +148.8 ps             +43.5 ps
Inside the partitions                  +17.9 ps              +7.1 ps
shift, between registers               +341.8 ps             -0.4 ps
=====================================  ====================  ====================

The misses between registers are in the ZF engine::

    -48.17  u_zf_engine.u_elim.running -> u_zf_engine.u_elim.g_row[3].g_col[5].value_im[18]   (setup)
    -0.38   u_zf_engine.u_elim.tag[3][2] -> u_zf_engine.u_elim.g_row[0].g_col[3].value_re[18]  (hold, SI)

Routing moved the clock arrivals. The partitions' registers now come earlier than the top's, and the skew grew
to 99.8 ps, still within 120 ps:

===================  =======  ==============  ==============
Group                Sinks    First (ps)      Last (ps)
===================  =======  ==============  ==============
Top registers        13,622   534.2           615.3
CSI SRAMs            2        560.0           575.7
Partition registers  20,268   515.5           603.4
Partition SRAMs      24       525.1           597.7
===================  =======  ==============  ==============

The earliest sink is ``u_part1/u_input.write_data[99]`` and the latest ``u_fb_parser.alpha[0]``. With the
extracted wires the drop with the partitions off is 1.459% on VDD (9.19 mV) and 1.351% on VSS (8.51 mV), at
56.8 mW in the grid, from 230,757 annotated pins.

===============================  =====================  =====================
Check                            Clock tree stage       Routed
===============================  =====================  =====================
Flat timing (func, registers)    -8.8 ps, +1.3 ps       -48.2 ps, -0.4 ps
clk_bb insertion                 580.3-643.8 ps         515.5-615.3 ps
clk_bb skew                      63.4 ps                99.8 ps
VDD drop, partitions off         1.274%                 1.459%
VSS drop, partitions off         1.251%                 1.351%
===============================  =====================  =====================

Failure cases
-------------

Each check was seen to fail on a bad input, on both the clock tree stage and the routed top
(``make flat-timing-fail clock-skew-fail ir-domain-off-fail``). The figures are those of the routed top:

========================================  ============================================================
Input                                     Verdict
========================================  ============================================================
Partition SPEF with 0.5 pF on out_valid   FLAT TIMING FAIL, setup out of the partitions -1,783.5 ps
                                          (+293.4 ps with the real SPEF)
Limits 60 ps under the measured figures   CLOCK SKEW FAIL on insertion (14,241 sinks over) and skew
Limit at half the measured VDD drop       IR DOMAIN OFF FAIL on VDD and VSS
========================================  ============================================================

Not checked
-----------

The routed top is not closed, and its ECO stage was still running at the end of this work, so the checks will
run again on it. The partition SPEF has one RC set, as the kit has, so both corners read the same file, and so
do the top's. Insertion and skew are the late arrivals at the slow corner with the late derate; the
early-to-late spread that the derates add is not judged. In bypass the partitions are timed as if they were on.
The simulation is zero delay, so glitches are not counted, and the drop is at the slow corner (0.63 V at the
bumps), where leakage is highest, while the sign-off command's own drop uses the typical corner. The two CSI
SRAMs are counted at 6 mW each although the workload leaves them idle.
