Both levels on the frozen RTL's final top
=========================================

The top of the RTL frozen at fb0e5e6 was read with its four partitions for the checks that the sign-off command
does not make at either level: timing of both levels read flat, clk_bb insertion and skew over every clock pin
of both levels, the static drop on VDD with the partition domain off, and the whole-design figures. The top is
its ECO stage (``build/halimede_prc/eco.odb`` of 17:46, 68,428 cells, with the router's extracted SPEF). The
partition is its passing sign-off run (netlist and SPEF written at 18:07), whose DEF is byte for byte the
partition's final DEF that the top holds.

Every check now finds its layouts through make variables whose defaults are what ``make signoff`` leaves, so
the own checks of that target run them all:

=======================  ==================================  ==================================================
Variable                 Default                             Use
=======================  ==================================  ==================================================
``LEVELS_TOP_STAGE``     ``eco``                             ``clock`` or ``route`` reads an earlier top stage
``LEVELS_TOP_DB``        ``build/halimede_prc/eco.odb``      with the DEF, SPEF and bump files beside it
``LEVELS_PART_FROM``     ``signoff``                         ``route`` reads the routed partition instead
``LEVELS_PART_SIGNOFF``  ``build/signoff/prc_partition``     the partition's sign-off run
``LEVELS_PART_LAYOUT``   the partition's final DEF           the sign-off run's DEF must equal it
=======================  ==================================  ==================================================

The earlier default looked for the partition's run under ``build/prc_partition/signoff`` and chose between it
and the routed stage by file dates. Dates proved unsafe here, because the partition's stages had been touched
at 19:19 with their content from 15:22, which made an older routed stage look newer than the sign-off run. The
copies in ``build/levels`` are now refreshed when their content differs, and the sign-off run serves only while
its DEF equals the partition's final DEF.

Flat timing
-----------

Each session reads both netlists, links the top, reads the top's SPEF and the partition's SPEF once for each of
``u_part0`` to ``u_part3``, and applies the top's SDC of the mode. Every timed net had parasitics in every
session. Slack in ps:

==============================  =========  =========  =========  =========  =========  =========
Worst path                      func       func       bypass     bypass     shift      shift
                                setup      hold       setup      hold       setup      hold
==============================  =========  =========  =========  =========  =========  =========
Between registers               +2.7       +7.1       +2.7       +7.1       +396.2     +7.1
Out of the partitions           +299.6     +27.2      (none)     (none)     +5,428.0   +27.2
Into the partitions             +159.0     +44.1      +159.0     +44.1      +9,450.0   +44.1
Inside the partitions           +17.9      +7.1       +17.9      +7.1       +9,308.9   +7.1
Ports (not judged here)         -41.8      -25.8      -41.8      -25.8      +416.5     -61.7
WNS, TNS with ports             -41.8,     -25.8,     -41.8,     -25.8,     +396.2,    -61.7,
                                -2,736     -3,202     -2,736     -3,202     0          -3,430
==============================  =========  =========  =========  =========  =========  =========

``make flat-timing`` passes in every mode and corner. The ZF engine's -48.2 ps miss of the earlier routed top
is gone. The worst path between registers is now inside the engine's complex multiplier and meets by 2.7 ps::

    u_zf_engine.u_elim.u_cmul.y1[1] -> u_zf_engine.u_elim.u_cmul.k1_chunk[0][28]   +2.67 ps
    launch clock 548.6 ps behind u_cg_pre, 16 cells of data path (648 ps),
    capture clock 483.8 ps (early) behind u_cg_chunk, common-path credit 46.4 ps

The margin is small because the capture register's gated branch arrives earlier than the launch's. No miss
crosses the boundary, and nothing leaves a partition in bypass, where the clamps hold every partition output at
0. Inside the partitions, flat timing equals the partition's own sign-off on the same paths (hold +7.1 ps at
``u_fanout.hold_sample[1]`` to ``gen_lane[4].coef_high[1]``, setup +17.9 against +18.3 ps), so the 4 to 6 ps
that hold can lose flat did not show here. The partition's own worst hold (+4.3 ps) is on its ``scan_in[3]``
port, which becomes a path into the partitions at the top.

The port misses come from the budgets. The top's SDC counts them from the mean clk_bb arrival, and a flat session
takes that mean over both levels, where 20,268 partition registers arrive earlier than most of the top's. The
reference pin for the budgets then becomes a partition register, such as ``u_part3/u_align.out_data[0]`` at
490.8 ps early (565.8 late), against 575.6 ps at the egress register ``u_gather.chain[3].data_q[69]``. The
common clock path also ends sooner, at ``clock_leaf_south_east``. The chain 3 outputs have six hold buffers
(about 220 ps) between the egress register and the port, so they miss setup by 41.8 ps flat and by 13.0 ps in
the router's own session of the top. For the same reason the stream inputs miss hold by 25.8 ps
(``stream1_data[27]``, three hold buffers, capture clock 400.5 ps against a reference of 316.1 ps), and in
shift ``scan_in[11]`` misses hold by 61.7 ps into ``scan_lockup_0``, which has no hold buffer at all. These
misses are not flat effects alone: a sign-off run of the top on the same layout, in progress while this record
was written, fails hold at ``stream0_data[12]`` (-18.5 ps, fast corner) and at ``scan_in[11]`` into
``scan_lockup_0`` (-77.7 ps in shift, slow corner), with its mean taken over the top's registers alone. Port
paths stay with the top's sign-off, as before.

clk_bb insertion and skew
-------------------------

Late arrivals at the slow corner with the late derate, at 34,495 clock pins:

===================  =======  ==========  =========  ==================================================
Group                Sinks    First (ps)  Last (ps)  Latest sink
===================  =======  ==========  =========  ==================================================
Top registers        14,201   519.9       629.2      ``u_passthrough.stage[5].chain[1].data_q[49]``
CSI SRAMs            2        568.9       597.0      ``u_csi_store.u_csi_hi.u_macro``
Partition registers  20,268   515.9       609.7      ``u_part2/u_fanout.hold_word[7]``
Partition SRAMs      24       525.5       604.0      ``u_part2/u_store.u_sram_b0_s1.u_macro``
Both levels          34,495   515.9       629.2      skew 113.2 ps
===================  =======  ==========  =========  ==================================================

``make clock-skew`` passes (629.2 ps against 650, 113.2 ps against 120), with 7 ps of skew left. The earliest
sink is ``u_part0/u_input.write_data[99]``, six partition buffers below ``clock_leaf_north_west``. The latest
is the pass-through line, whose 4,688 registers hang on the south-west leaf, nine buffers deep below
``clock_leaf_south_west`` and then behind the line's copied clock gates (552.2 to 629.2 ps). That subtree sets
both the insertion and the skew, so any growth there takes the skew over its limit before the insertion.

Drop on VDD with the partitions off
-----------------------------------

The bypass workload ran on the top's netlist with every partition replaced by a model whose outputs are X::

    BYPASS PASS: 1386 beats through the pass-through line, 1000 in the window of 1000 cycles, every one equal to its streams

Power at the slow corner from that activity is 54.7 mW (245,436 pins annotated, none left), with the partitions
at zero and the two CSI SRAMs at 6 mW each. ``make ir-domain-off`` passes within the top's 2.0% share::

    net      source_V    worst_V  drop_mV drop_pct
    VDD         0.630    0.62118     8.82    1.400
    VSS         0.630    0.63840     8.40    1.333

Whole-design figures
--------------------

``make design-figures`` (``scripts/design_figures.py``) reads the same copies of both layouts. Utilization
counts cells and SRAMs, taps included and fill and decap cells left out, as the floorplan check does. The top's
rows lie in the spine alone, so its own figure is over its rows, and the whole design's is over the box that
holds the rows and the partitions. The SLVT share counts every standard cell of both final netlists, each
partition four times, SRAMs aside. The channels are the gaps between the partitions of each pair. The spine
between the pairs holds the top's logic and is reported without a limit.

=============================  ==========================================  ====================  =======
Figure                         Measured                                    Target                Verdict
=============================  ==========================================  ====================  =======
Utilization, partition         63.2% (13,988 of 22,137 um2)                63% +-2               met
Utilization, top               39.9% (17,030 of 42,666 um2 of rows)        none                  
Utilization, whole design      53.4% (72,980 of 136,626 um2)               none                  
Channel, north pair            10.476 um (u_part0 to u_part1)              at most 12 um         met
Channel, south pair            10.476 um (u_part2 to u_part3)              at most 12 um         met
Spine                          120.150 um                                  none                  
Aspect ratio, die              1.082 (357.70 x 386.91 um)                  at most 1.2           met
SLVT share, whole design       0.70% (1,529 of 216,928 cells)              at most 28%           met
SLVT share, top                0.12% (85 of 68,428 cells)                  none                  
SLVT share, partition          0.97% (361 of 37,125 cells)                 none                  
=============================  ==========================================  ====================  =======

A figure that cannot be computed fails the check, whether it has a target or not.

Before and after
----------------

=================================  ==========================  ==========================
Figure                             Routed top before the last  ECO stage of the frozen
                                   RTL fixes                   RTL
=================================  ==========================  ==========================
Flat setup between registers       -48.2 ps                    +2.7 ps
Flat hold between registers        -0.4 ps                     +7.1 ps
Boundary setup out, in             +293.4, +148.8 ps           +299.6, +159.0 ps
Boundary hold out, in              +30.9, +43.5 ps             +27.2, +44.1 ps
clk_bb insertion                   515.5 to 615.3 ps           515.9 to 629.2 ps
clk_bb skew                        99.8 ps                     113.2 ps
VDD drop, partitions off           1.459%                      1.400%
VSS drop, partitions off           1.351%                      1.333%
=================================  ==========================  ==========================

Failure cases
-------------

Each check was seen to fail on a bad input on this layout:

==========================================  =============================================================
Input                                       Verdict
==========================================  =============================================================
Partition SPEF with 0.5 pF on out_valid     FLAT TIMING FAIL, setup out of the partitions -1,782.4 ps
Limits 60 ps under the measured figures     CLOCK SKEW FAIL on insertion (14,055 sinks over) and skew
Limit at half the measured VDD drop         IR DOMAIN OFF FAIL on VDD and VSS
Die of 300 x 450 um, u_part1 moved east     DESIGN FIGURES FAIL on the aspect ratio and the north channel
Partition netlist with every cell SLVT      DESIGN FIGURES FAIL on the SLVT share
Partition DEF without rows                  DESIGN FIGURES FAIL, the partition's utilization cannot be
                                            computed
Sign-off run of another partition layout    the copy stops before any check, naming both DEFs
==========================================  =============================================================

Times
-----

Each check ran alone with 4 threads on 4 cores, while other flows loaded the machine (load about 12). A flat
session took 28 to 37 s, and copying both layouts about 3 s.

===========================  ========  ==========================================
Target                       Time (s)  Parts
===========================  ========  ==========================================
``flat-timing``              185       six sessions
``flat-timing-fail``         69        the real and the loaded SPEF, func slow
``clock-skew``               34        one session
``clock-skew-fail``          59        the check, then tightened limits
``ir-domain-off``            61        simulation 24, grid 37
``ir-domain-off-fail``       73        the check, then half the limit
``design-figures``           5
``design-figures-fail``      16        three cases
===========================  ========  ==========================================

Not checked
-----------

The top was read from its ECO stage, not from the top's sign-off run, whose netlist and SPEF follow a renaming of
their own. Both levels have one RC set, so the slow and fast sessions read the same SPEF files. Insertion and
skew are late arrivals with the late derate, and the early-to-late spread is not judged. In bypass the
partitions are timed as if they were on. The drop is at the slow corner, where leakage is highest, with a
zero-delay simulation that counts no glitches, and with both CSI SRAMs at 6 mW although the workload leaves them
idle. The top and whole-design utilizations have no target. The partition has no SPEF of its ECO stage, so
``LEVELS_PART_FROM=route`` reads its routed stage, which here equals the final DEF.

On the closure layout
---------------------

The same checks ran on the top's final ECO stage (b3c6194) with the partition's second passing run:

==========================================  ==========================  ==========  ========
Check                                       Figure                      Limit       Verdict
==========================================  ==========================  ==========  ========
flat setup between registers, func/bypass   -52.2 ps (ZF Gram unit)     0           FAIL
flat hold between registers, every mode     +6.2 ps                     0           PASS
flat setup inside the partitions            +17.9 ps                    0           PASS
clk_bb insertion over both levels           493.4 to 699.2 ps           650 ps      FAIL
clk_bb skew over both levels                205.8 ps                    120 ps      FAIL
drop with the partitions off, VDD / VSS     0.911% / 0.892%             2.0%        PASS
SLVT share, whole design                    0.67% of 221,173 cells      28%         PASS
channels, aspect ratio                      10.476 um, 1.082            12 um, 1.2  PASS
==========================================  ==========================  ==========  ========

The latest clk_bb sink is u_fb_fifo.u_wr_gray_sync.stage2[3] behind the top's ten-level leaf trees, the
earliest u_part1/u_input.write_data[99], so the spread between the top's leaves and the partitions' own trees
is what misses. The first flat timing run on this layout also reported 11 nets without parasitics, the port
nets whose names the ECO stage had left doubled; after the rename there are none.
