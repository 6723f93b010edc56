Release 1.0: make signoff from a clean checkout
===============================================

The repository was cloned at d9aa2c0 into an empty folder and ``make signoff`` ran there, with no build folder
and nothing taken from an earlier build. The run synthesized both levels, built the partition and the top to GDS
(the top through its shift-mode and func ECO stages), ran the sign-off command at each level with ``--record``,
and then the project's own checks. It took 62 minutes 58 seconds on 15 cores.

Verdicts
--------

::

    SIGNOFF PASS prc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS halimede_prc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    check-floorplan  check-clamps  iso-sim  scan-shift-part  scan-shift-top  netlist-sims  equiv-part
    equiv-top  flat-timing  clock-skew  ir-domain-off  design-figures: 12 passed, 0 failed

The layouts are the ones that the partial runs of ``halimede_prc_clock_tree_stock.rst`` judged: the ECO-stage
DEF of the top has the sha256 6ca75ce1... in the clean clone and in the working build, and the partition's
4f7c320f..., as in its earlier passing runs. The sign-off figures went to ``runs/signoff.csv``.

Figures
-------

==================================================  ==================================  ===================
Figure                                              Measured                            Limit
==================================================  ==================================  ===================
top setup, every mode, SS                           +9.4 ps (ZF complex multiplier)     0
top hold, every mode, FF                            +3.8 ps                             0
partition setup, hold                               +18.3 ps, +4.3 ps                   0
port skew, top, clk_bb                              8.0 ps at SS                        35.45 ps
clock slew at TT, top                               46.7 ps                             60 ps
flat setup, hold between registers, both levels     +3.5 ps, +5.9 ps                    0
clk_bb insertion over both levels                   469.4 to 557.8 ps                   650 ps
clk_bb skew over both levels                        88.4 ps                             120 ps
static drop, top (VDD, VDD_PRC, VSS)                0.62%, 1.46%, 1.83%                 2.0% each
static drop, partition (VDD, VSS)                   0.22%, 0.21%                        0.4%
static drop, domain off (VDD, VSS)                  0.80%, 0.78%                        2.0%
power, workload at TT, top with partitions          320.5 mW                            (none)
top placed cells, synthesized cells                 61,907, 46,645                      estimate 38,000
whole design                                        210,407 cells                       about 290,000
mutants, top (all, control)                         26 of 30, 19 of 20                  85%, 70%
mutants, partition (all, control)                   26 of 30, 18 of 20                  85%, 70%
coverage, top (lines, branches)                     98.6%, 97.5%                        90%
coverage, partition (lines, branches)               99.3%, 98.8%                        90%
==================================================  ==================================  ===================

Flat timing and clock insertion are the project's own checks (``make flat-timing``, ``make clock-skew``) on the
two routed netlists with their extracted parasitics. The top's registers arrive at 476.2-508.5 ps and the
partitions' at 469.4-497.6 ps; the two CSI SRAMs come last (545.5 and 557.8 ps), one buffer behind their nets.

``make handoff`` in the same clone then collected 213 files (832 MB) in 2.5 s; its manifest names both verdicts
as SIGNOFF PASS and finds every copied netlist, SPEF and GDS the same as the inputs of its level's report. The
manifest notes uncommitted changes in that checkout, which are the run's own ``runs/signoff.csv``.

What stays weak
---------------

* The mutant draws leave survivors at both levels, above their bars: at the top survivors 9 (Gram unit's last
  pipe), 10 (bank control's done pipe reset), 19 (power sequencer's reset count), 30 (STATUS image bit 27) and
  92 (control: partition reset release); in the partition survivors 0, 1, 5, 20, 92 and 100 (March engine's
  fail reset and compare, align valid, a clock gate's SE, the row-sum gate's count pipe). Each wants a test
  that catches it; none had one at this commit. The bench after the release catches 0, 19, 30 and 100
  (``mutant_tests.rst``).
* The isolation simulation's X scan still waives, at the dump's start only, the top's BIST read registers
  (``u_mbist.compare_data``, ``u_mbist.u_march.mismatch`` and ``mem_rdata``), which are clocked only in test.
* Paths through the CSI SRAMs are estimates, since the SRAM views are typical only (10% derate).
* Setup margin at the top is small (+9.4 ps at sign-off, +3.5 ps flat), and a small change to the netlist or the
  placement moves it by tens of picoseconds at global route (``halimede_prc_clock_tree_stock.rst``).

CI on the release
-----------------

``make ci`` from a clean clone at 4151625 (the release record's commit, which changes documents, records and
``signoff/pending`` alone after d9aa2c0) gave 25 passed, 0 failed in 15 minutes 48 seconds on 15 cores, with
the top's flow through both ECO stages in 450 s. Its ECO-stage DEFs are byte-identical to the release run's
(6ca75ce1... top, 4f7c320f... partition).
