make signoff from a clean checkout with the bench after the release
===================================================================

The repository was cloned at 77c2b95 into an empty folder and ``make signoff`` ran there, with no build folder.
The commits after d9aa2c0 change the testbench (the checks of ``mutant_tests.rst``), documents and records; no
RTL, constraint or flow file. The run rebuilt both levels from synthesis to GDS, ran the sign-off command (1.6d)
at each level with ``--record``, and the project's own checks. It took 60 minutes 10 seconds on 15 cores.

Verdicts
--------

::

    SIGNOFF PASS prc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS halimede_prc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    check-floorplan  check-clamps  iso-sim  scan-shift-part  scan-shift-top  netlist-sims  equiv-part
    equiv-top  flat-timing  clock-skew  ir-domain-off  design-figures: 12 passed, 0 failed

The ECO-stage DEFs are byte-identical to the release run's (sha256 6ca75ce1... top, 4f7c320f... partition),
and the figures written to ``runs/signoff.csv`` are the ones already committed, so the file is unchanged.
``make handoff`` in the clone then collected 213 files, both levels' verdicts SIGNOFF PASS.

Figures
-------

Excerpts of the two reports (``build/signoff/LEVEL/report.json``) and of the own checks' logs:

::

    halimede_prc  setup_slack_ns=0.00942 hold_slack_ns=0.003795 power_mw=320.52 synth_cells=46645
    halimede_prc  mutants all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    halimede_prc  mutants control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    halimede_prc  coverage lines: 98.848 % (at least 90), 1373 of 1389; branches: 97.842 %, 544 of 556
    halimede_prc  drop/VDD 0.61857 %, drop/VDD_PRC 1.46 %, drop/VSS 1.8254 % (at most 2)
    prc_partition mutants all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    prc_partition mutants control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    prc_partition coverage lines: 100 %, 278 of 278; branches: 100 %, 81 of 81
    prc_partition drop/VDD 0.21971 %, drop/VSS 0.21029 % (at most 0.4)
    flat, func: between registers worst setup slack 3.5 ps (ZF complex multiplier), worst hold slack 5.9 ps
    clock-skew: insertion 469.4 to 557.8 ps over 35010 sinks, skew 88.4 ps
    ir-domain-off: VDD 0.798 %, VSS 0.776 %
    design-figures: SLVT share, whole design 0.71 % (1,500 of 210,407 cells)

Every figure equals the release run's except the mutant and coverage figures, which are those of the partial
runs in ``mutant_tests.rst``: the survivors are top 9, 10 and 92 and partition 1, 5, 20 and 92, the seven that
that record explains.

What this run does not change
-----------------------------

The weaknesses of ``halimede_prc_release.rst`` stand: the seven survivors, the isolation simulation's X scan
waiving the top's BIST read registers at the dump's start, the typical-only SRAM views, and the top's small
setup margin.
