Release 1.2: the top rebuilt with a clock plan for hold, power and setup margin
===============================================================================

Release 1.2 rebuilds the top from release 1.1's RTL, which the sources now hold (rtl/ equals the patched copy
that release 1.1 signed off: ``diff -r`` of rtl/, tb/ and model/ against ``build/eco/src`` of a clean ``make``
at 4856b1c printed nothing). The partition, its views and GDS, the top's outline, ports, pins, macro placement,
grid, UPF, constraints and floorplan regions are those of release 1.1. What changed is the top's clock tree
stage, its hold and setup repair, and the margins of its route and ECO stages, as the cause record
``halimede_prc_hold_classes.rst`` and the specification's section Clock tree derive them.

Release 1.1 rebuilds
--------------------

``make gds top-final eco-final`` from a clean checkout of 4856b1c (tag v1.1) took 8 minutes 22 seconds on 15
cores and gave the DEFs of the signed-off runs byte for byte::

    6ca75ce1411ae0026e1f07beb9bdd1b5586548e6a7ab012198f5c3e440002f97  build/halimede_prc/final/halimede_prc.def
    4f7c320f80c27dca91e35143553532d6e4afe94cd657688edbfb9d75ae4e911e  build/prc_partition/final/prc_partition.def
    b576ecd7ba0d403e4209e917b1187187e3fef16fd41aea7fa52e687202f1e77e  build/eco/final/halimede_prc.def

Trial layouts
-------------

Each trial ran the top from the same placement (the merged RTL's synthesis, 53,883 placed cells, setup +21.8 ps
and hold +0.2 ps after placement) through the stage named, with 4 threads. Figures in the last column come
from ``signoff run signoff/halimede_prc.toml --only power,slack,electrical,clocks`` on the trial's final DEF,
and insertion and skew from ``make clock-skew``. Power is the top's share (sign-off's per-instance report)
plus 272.14 mW for the four partitions, as in the 1.1 run.

=====  ==============================================  ===================  =====================================
Trial  Change                                          Reached              Result
=====  ==============================================  ===================  =====================================
x2     Gates copied per cluster of 12 flops in 20 um,  clock tree           2,737 copies, 680 of them with one
       ICGx4                                                                flop; 2,157 hold buffers (3,423)
x4     Clusters of 16 in 40 um, small clusters merged  clock tree           1,168 copies; the builder took 1,189
                                                                            gates to ICGx8DC (910 um2)
x7     x4, delay cells free in every repair, route     ECO, sign-off        1,999 hold buffers, 10,731 um2;
       hold margin 0, ECO margins 18 ps and 2 ps       subset               setup +25.9, hold -0.7 ps (one shift
                                                                            path); the workload failed on the
                                                                            netlist (below)
x9     Clusters of 12 in 24 um, no merge               global route         -96.1 ps: delay cells as slew
                                                                            buffers
x10    x4 with the gates sized back to ICGx4           global route         -81.0 ps: HB1xp67 as a slew buffer
                                                                            (115 ps on one net)
x11    Delay cells for hold repair alone               global route         -49.2 ps: setup repair taken back;
                                                                            clock-to-output 164 ps behind slow
                                                                            gated edges
x14    Clusters of 10 in 30 um, ICGx4                  global route         overflow after repair
x15    Clusters of 12 in 30 um, copies above ICGx5     ECO, sign-off        1,716 hold buffers, 10,320.7 um2;
       sized back                                      subset               setup +25.0, hold +1.5 ps; 22 pins
                                                                            over the slew limit; 320.1 mW
x16    x15 with slew repair at global route            global route         -383.1 ps
x18    x15 without BUFx12f in the tree, ECO setup      ECO, sign-off        2,574 hold buffers, 10,194.7 um2;
       margin 15 ps, six rounds of routed repair       subset               setup +19.6, hold +1.8 ps;
                                                                            electrical passes; 317.84 mW
x20    x18 with the ECO setup margin at 18 ps          ECO, sign-off        2,595 hold buffers, 10,192.2 um2;
                                                       subset               setup +25.9, hold +1.9 ps; 317.82 mW;
                                                                            insertion 653.5 ps (limit 650),
                                                                            skew 101.9 ps
x21    BUFx12f above the last tree level only          ECO, sign-off        3,044 hold buffers, 10,265.7 um2;
                                                       subset               setup +22.3, hold +1.9 ps;
                                                                            318.88 mW; insertion 485.2 to 531.2
                                                                            ps, skew 46.0 ps
x22    BUFx4 and BUFx8 with a BUFx12f root, route      ECO, sign-off        2,064 hold buffers, 10,151.6 um2;
       gate at 6% (-38.8 ps at global route)           subset               setup +22.1, hold +2.1 ps;
                                                                            318.03 mW; insertion 478.5 to 550.6
                                                                            ps, skew 72.1 ps
x23    x22 with the ECO setup margin at 17 ps          ECO, sign-off        2,065 hold buffers, 10,155.3 um2;
                                                       subset               setup +22.1, hold +2.0 ps; 318.04 mW
=====  ==============================================  ===================  =====================================

What the trials showed:

* Copying the gates at the leaves removed nearly all stage-to-stage hold buffers: at the clock stage of x2 the
  pass-through class fell from 385 to 30 buffers. The copies cost area through their drive, not their number.
  The builder sizes them by load, and about 12,000 gated flops need about 450 to 900 um2 of gates however they
  are clustered. Clusters of 12 in 30 um with copies capped at ICGx5 gave 469 um2.
* Sizing the copies below what the builder chose (x10, x11) slowed the gated edges enough to raise
  clock-to-output to 164 ps, and setup repair at global route then failed and was taken back.
* The delay cells must stay out of slew and setup repair, which took HB1xp67 for buffers on long wires (x9,
  x10). In x7 setup repair also put delay cells between the reset ports and their buffers, and the port-buffer
  pass then moved one of them behind the port's own buffer and closed a loop, so rst_bb_n and rst_fb_n reached
  nothing. The workload failed at 69 ns with fb_ready low. The pass now moves a cell only when the port's own
  buffer sits on the port's net, and adds a new buffer in front otherwise.
* Slew repair at global route (x16) wrecked timing, as at release 1.0. The routed repair of the ECO stage
  clears the slew misses once it has six rounds and a 3% margin (x18).
* The ECO setup margin sets the sign-off setup slack: 15 ps gave +19.6 ps and 18 ps gave +25.9 ps.
* Without BUFx12f the clock network drew 1.8 mW less, but insertion over both levels rose to 653.5 ps. With
  BUFx12f above the last level, insertion was 531 ps and skew 46 ps, for 1.1 mW more than x20. A BUFx12f at the
  root alone (x22) kept insertion at 551 ps for 0.2 mW more than x20, which is 0.03 mW over the power goal.
  One picosecond less of ECO setup margin (x23) changed nothing.

Sign-off
--------

``make signoff`` from a clean checkout of 76129ca (tag v1.2) took 55 minutes on 15 cores and rebuilt the
partition and the top to GDS. The partition's DEF is release 1.0's byte for byte (sha256 4f7c320f...), and the
top's DEF (sha256 da89f67d...) is that of trial x22::

    SIGNOFF PASS prc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals        10 of 11 items passed
            fail power_mw: 318.03 (at most 318) [open: ...]
    SIGNOFF OPEN halimede_prc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    13 passed, 0 failed                          (own checks on the top)

Every check of the top passed but the power goal, which signoff/pending lists with its figure and cause. The
own checks were floorplan, clamps, the isolation X scan, the six mute runs, scan shift through every chain at
both levels, the four netlist simulations (isolation, power sequences, MBIST of all 26 SRAMs, scan), both
equivalence proofs (the top's with its 1,399 gate copies folded), flat timing, clock insertion and skew, the
drop with the domain off and the design figures. ``lock`` is not applicable in a checkout outside the project
folder, and ``signoff lock`` in the project passes.

The second draw of the top's DRC windows, ``signoff run signoff/halimede_prc.toml --only drc --seed 2`` on
the same build, passed in 18 minutes::

    PASS  drc          3 of 3 items passed, 1098 s
            note: the deck ran on 281 of the die's 1404 windows; --seed draws others
            note: 546626 markers lie in 17 rules that stock blocks break too, and are not judged

The run itself (first draw) also ran 281 windows and passed, with 540,415 markers in those 17 rules. The two
draws cover at most 562 of the 1,404 windows, so most of the die has not been seen by the deck in release 1.2.

``make handoff`` then collected the 1.2 set (213 files). ``make ci`` from a clean clone at 76129ca gave 27
passed, 0 failed in 18 minutes 50 seconds, while the sign-off run shared the machine.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are from the ``make signoff`` run at 914d24d (the ECO top), release 1.2's from the run at
76129ca. Hold buffers by class come from ``flow/halimede_prc/hold_classes.tcl`` (now ``flow/lib/hold_classes.tcl``), power by group from sign-off's
per-instance power report.

===========================================  ===================  ===================
Figure                                       Release 1.1          Release 1.2
===========================================  ===================  ===================
Hold buffers, top                            5,862                2,064 (goal 3,300)
Hold buffers, pass-through stage to stage    1,617                67
Hold buffers, CSI SRAMs                      1,487                1,088
Hold buffers, shift paths                    1,223                135
Hold buffers, ports                          983                  772
Hold buffers, corner turn, ZF and the rest   552                  2
Setup slack, top, every mode (SS)            +9.4 ps              +22.1 ps (goal +20)
Hold slack, top, every mode (FF)             +3.8 ps              +2.1 ps
Flat setup, hold between registers           +3.5 ps, +5.9 ps     +9.7 ps, +4.0 ps
Workload power, whole design (TT)            320.6 mW             318.03 mW (goal 318.0)
Power, top                                   48.43 mW             45.89 mW
Power, registers                             16.41 mW             16.39 mW
Power, clock buffers                         10.78 mW             6.87 mW
Power, clock gates                           1.74 mW              4.13 mW
Power, hold buffers                          1.21 mW              0.40 mW
Power, other logic                           10.44 mW             10.25 mW
Power, CSI SRAMs                             7.85 mW              7.85 mW
Cell area, top                               10,495.7 um2         10,151.6 um2 (goal 10,300)
Placed cells, top                            62,135               58,855
Signal wire, top                             942,085 um           940,760 um
clk_bb insertion, both levels                469.4 to 557.8 ps    478.5 to 550.6 ps
clk_bb skew, both levels                     88.4 ps              72.1 ps
Clock slew at TT                             46.7 ps              38.0 ps
Port skew, clk_bb (SS)                       8.0 ps               17.1 ps
Clock buffers (clkbuf*)                      1,325                562
Clock gates, of them copies                  447, 268             1,578, 1,399
Static drop VDD, VDD_PRC, VSS                0.62, 1.46, 1.83%    0.58, 1.46, 1.82%
Drop with the domain off, VDD and VSS        0.80, 0.78%          0.64, 0.59%
===========================================  ===================  ===================

Unchecked or weak
-----------------

The power goal is missed by 0.03 mW. The top's hold slack is smaller than at release 1.1 (+2.1 against +3.8
ps), because hold is now mended only where it misses, and the flow read hold 1.9 to 2.8 ps better than
sign-off on the trials. Port skew is larger (17.1 of 35.45 ps). The DRC deck sees a sample of the windows in
each run, and the trials' subsets left out DRC, LVS, mutants and the bench.
