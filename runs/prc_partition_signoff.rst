prc_partition: first full sign-off run
======================================

The whole sign-off command ran on the partition with the frozen outline (170.10 x 130.14 um core), rebuilt
from synthesis of 7bfaa3d (25-bit lane products and 27-bit row sums) with ``make eco gds views``. The routed
database met both corners, so the ECO stage passed it on unchanged, and sign-off read the final DEF and the GDS
streamed from it. The command was run with ``--record``, which wrote the run's main figures to ``signoff.csv``.

Verdict
-------

24 checks pass, and bench, coverage and mutants fail, so the run ends in SIGNOFF FAIL. All three failures lie in
the testbench runs and the RTL rather than the layout, and each has a row in ``signoff/pending``::

    FAIL  bench        12 of 13 items passed
            fail run/test=power: BENCH FAIL (1 errors), after: [36720000] error: a sleep request in
            WAIT_ACK_LOW did not raise pwr_off_req again before pwr_off_ack fell
    ERROR coverage     1 of 2 items passed
            error run: run test=power of halimede_tb does not pass
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL prc_partition (not signed off): 24 passed; failed: bench, coverage, mutants

The power run fails in the top's power sequencer, on a withdrawn sleep request that the bench has just started
to test. The surviving mutants sit in the BIST engine's fail and single-element logic, in u_align.out_valid, on a
clock gate's scan_en and on one bit of a row-sum count delay, so the bench needs cases that reach them.

Figures
-------

=================================  ==========================  ======================
Figure                             Sign-off                    Limit
=================================  ==========================  ======================
Setup slack (func, slow)           +18.3 ps                    0
Hold slack (func and shift, fast)  +4.3 ps                     0
Port skew at the port registers    8.7 ps (slow)               35.45 ps
Clock latency (mean), skew         189 ps, 17 ps
Placed cells, utilization          37,125, 63.2%               63% (target)
Router and DRC violations          0, 0                        0
Power (test=workload, typical)     65.0 mW
IR drop, VDD and VSS               0.22%, 0.21%                0.4%
=================================  ==========================  ======================

The worst setup path is the operand fan-out into lane 7's first multiplier stage, and the worst hold path runs
from scan_in[3] to a scan input in the output alignment. Sign-off's slack is 5 ps better for setup and 1 ps
worse for hold than the router's own figures (+13.5 ps and +5.4 ps). Paths through the SRAMs are estimates,
since their views are typical only.

Runs before this one
--------------------

Two whole runs came first, on the 482-row outline with the RTL of 770a2d2, after a quick run on an earlier
layout and a whole run that was stopped when its bench would not build. Between them they found the following,
which is fixed:

- electrical: bist_start and in_valid drove logic straight from the pin (the quick ``--only slack,electrical``
  run). Placement now buffers every switching port.
- bench, coverage: the partition's design description named the bench files by pattern, so the bench's package
  came after the modules that import it. They are now named in compile order, with all ten runs.
- rtl, gatesim: the second run's netlist was older than 7bfaa3d, which widened the lane products, so 250
  row-sum registers differed from the RTL and test=blocks failed on both netlists. This run is rebuilt from
  that RTL, and both checks pass.
- record: there was no row for the partition in ``signoff.csv``.

Notes
-----

The hold margin is thin. Flat timing across the hierarchy has been seen 4 to 6 ps worse than a block alone, so
the top's flat timing should be watched at scan_in and at the scan inputs of the output alignment. Flat timing
and the top's sign-off with these views were not run here.
