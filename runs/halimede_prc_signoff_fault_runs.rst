make signoff from a clean checkout with the twelfth bench run
=============================================================

The bench after ``halimede_prc_signoff_bench.rst`` adds a twelfth run that plants stuck-at-1 cells in a
partition SRAM and in a CSI SRAM (``mutant_tests.rst``), and the SRAM models that take the planted faults. No RTL,
constraint or flow file changed. ``make signoff`` ran from a clean checkout three times on this bench; the first
failed one of the project's own checks, the second was cut short with its session, and the third passed.

f46d164: the isolation simulation's X scan failed
-------------------------------------------------

Both levels gave SIGNOFF PASS, and the own checks ended with 11 passed and 1 failed: ``iso-sim``, whose X scan
found 12 signals unknown at the start of the dump. All twelve were variables of the new CSI SRAM model
(``tb/models/fakeram7_256x256.v``) that take the planted fault: ``fault_value``, ``written_name``,
``own_name``, ``own_length``, ``fault_length`` and the loop index ``i``, in each of the two CSI instances. They
had no value until the model read its plusargs, which the isolation run does not pass. The partial runs of the
bench change had not run the own checks, so this was the first run to see it.

Fix (ab1b29a): both SRAM models give every fault variable a value at time zero. ``make iso-sim`` then printed
``X SCAN PASS: 0 went unknown, 0 unknown at the start`` apart from the two waived BIST read registers, and the
two fault runs still passed with their expected fail bits.

ab1b29a: the run that was cut short
-----------------------------------

The first ``make signoff`` at ab1b29a reached SIGNOFF PASS for the partition and was still in the top's run when
its session ended; it gave no verdict for the top, and its build was lost with the machine. It decided nothing.

ab1b29a: the passing run
------------------------

The repository was cloned at ab1b29a into an empty folder on a new machine and ``make signoff`` ran there, with
no build folder. It rebuilt both levels from synthesis to GDS, ran the sign-off command at each level with
``--record`` and the own checks, and took 48 minutes 11 seconds on 15 cores (exit 0).

::

    SIGNOFF PASS prc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS halimede_prc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    check-floorplan  check-clamps  iso-sim  scan-shift-part  scan-shift-top  netlist-sims  equiv-part
    equiv-top  flat-timing  clock-skew  ir-domain-off  design-figures: 12 passed, 0 failed

The bench check ran all twelve runs (``run/test=tap,sram_fault=u_part1,sram_fault_ram=u_sram_b1_s0,
sram_fault_value=1,csi_fault=u_csi_hi``: BENCH PASS) and the gate-level check passed 24 of 24 items at the top,
the twelve runs on the synthesized and on the final netlist. The ECO-stage DEFs are byte-identical to the
release run's (sha256 6ca75ce1... top, 4f7c320f... partition), and the figures written to
``runs/signoff.csv`` are the ones already committed, so the file is unchanged.
``make handoff`` in the clone then collected 213 files, both levels' verdicts SIGNOFF PASS.

Excerpts of ``build/signoff/LEVEL/report.json`` and of the own checks' outputs:

::

    halimede_prc  setup_slack_ns=0.00942 hold_slack_ns=0.003795 power_mw=320.52 synth_cells=46645
    halimede_prc  mutants_percent=93.33 control_mutants_percent=95.0 lines_percent=98.85 branches_percent=97.84
    halimede_prc  ir_drop_pct=1.8254 (VSS; VDD 0.62, VDD_PRC 1.46) port_skew/func/SS/clk_bb 0.0079919 ns
    prc_partition setup_slack_ns=0.01827 hold_slack_ns=0.004282 utilisation_pct=63.19
    prc_partition mutants_percent=90.0 control_mutants_percent=95.0 lines_percent=100.0 branches_percent=100.0
    prc_partition ir_drop_pct=0.2197
    between registers: worst setup slack 3.5 ps, u_zf_engine.u_elim.u_cmul.k1_chunk[0][13] -> k1[48]
    both levels  35010 sinks  469.4 to 557.8 ps; skew 88.4 ps
    VDD 0.798 %, VSS 0.776 % (domain off, bypass traffic)
    SLVT share, whole design 0.71 % (1,500 of 210,407 cells)
    X SCAN PASS: 0 went unknown, 0 unknown at the start

Every figure equals those of ``halimede_prc_signoff_bench.rst``. The twelfth run raises no default-draw mutant
figure: it catches mutants of the second draw (``review_seed2.rst``).

The release bars
----------------

In the same clone, on the same build, the sign-off command then ran at each level with ``--release`` and
without ``--record``, so that its record check compared the figures with ``runs/signoff.csv`` instead of
writing them (partition 9 minutes, top 28 minutes)::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS prc_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed
    SIGNOFF PASS halimede_prc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures are those above. ``faults`` is not applicable because the configuration lists no planted fault of
its own: the project's own checks are seen to fail on bad inputs by their own make targets (for example
``make equiv-top-fail`` and the failing cases of the netlist simulations and the scan shift), not through the
sign-off command.

What this run does not change
-----------------------------

The weaknesses of ``halimede_prc_release.rst`` stand: the seven default-draw survivors, the second draw's
survivors listed in ``review_seed2.rst``, the X scan's waiver of the top's BIST read registers at the dump's
start, the typical-only SRAM views, and the top's small setup margin (+9.4 ps).
