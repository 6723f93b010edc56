Tests for the mutants that survived the release run
====================================================

The release run (``halimede_prc_release.rst``) passed the mutant bars at both levels but left survivors: 9, 10,
19, 30 and 92 at the top, 0, 1, 5, 20, 92 and 100 in the partition. Three bench changes after the release
catch four of them. For the other seven no behaviour at the ports that differs was found, and the evidence is
given below. The design and the mutant draw are unchanged.

Bench changes
-------------

* The power run sends one-beat training and guard blocks through its main power-up, so the first functional
  block shows the cycle in which bypass fell, and holds that block to 21 to 25 cycles plus the set time after
  pwr_good rose. The documented steps add up to 21 (two synchronizer edges, 16 cycles of partition reset, one
  cycle to the start of the set time, one edge each for iso_n and bypass); the documents leave one edge open
  for the synchronizer, the launch, the swap and the first group after bypass, which gives the upper bound.
  The layout measures 24. The old check asked only for 16 cycles plus the set time. Catches top survivor 19
  (the partition reset count).
* The chain_ready run loads all 256 CSI records, runs eight sets with the rail off, sends 3,000 one-word
  packets that are all dropped, and then compares all 136 STATUS bits with the word that the interface
  document gives for that history. Catches top survivor 30 (``image[27]``, which is STATUS bit 35, a bit of the
  set count).
* The SRAM model takes ``+sram_fault=PATH``, which makes bit 77 of word 200 read 0 in the one instance whose
  name holds PATH, and a new run (``+test=tap +sram_fault=u_part2.u_store.u_sram_b0_s1``) expects the memory
  test to end with all five done bits and fail bit 8 (memory group 2) alone, read through the TAP. Catches
  partition survivors 0 and 100 (the March engine's fail reset and compare), and covers the fail branches of
  ``prc_march.sv`` and ``prc_mbist_ctrl.sv`` that no run reached.

* A twelfth run (``+test=tap +sram_fault=u_part1 +sram_fault_ram=u_sram_b1_s0 +sram_fault_value=1
  +csi_fault=u_csi_hi``) plants a stuck-at-1 cell in one partition SRAM and one CSI SRAM, and expects fail bits 1
  and 4 alone. ``+sram_fault_value=1`` makes either model's planted cell read 1, and the CSI model takes
  ``+csi_fault=NAME`` as the partition model takes its two names. Until then no run planted a fault in a CSI SRAM,
  and no run one that reads 1 where 0 was written. A planted fault also corrupts the functional reads of its word,
  so a run with one now ends at the MBIST verdict; the run without a fault checks the rest as before. This run
  answers survivors of the second draw (``review_seed2.rst``).

Each check was seen to fail: on the caught mutants in the mutant runs, and on scratch copies of the RTL with
the mutation, in both simulators. The twelfth run was seen to fail in the simulator on two scratch copies: the
March engine's read-0 compare tied off (``MBIST run 1 done 11111 fail 00000, expected fail 10010``), and the CSI
group's first fail update tied to 0 (``MBIST run 1 done 01111 fail 00010``); the eleventh run passes on both.

Survivors that stand
--------------------

=========  ===================================================  ==============================================
Survivor   Mutation                                             Why no port shows it
=========  ===================================================  ==============================================
top 9      ``last_pipe[s-1]`` address bit inverted (Gram unit)  the mutant closes four unreset flops into a
                                                                ring that no input reaches; from the mutant
                                                                runs' all-ones start the Gram store ends on
                                                                the right value (from all zeros the workload
                                                                run fails with 18 errors)
top 10     ``done_pipe`` reset value bit inverted               set_ready rises early in reset, while bypass is
                                                                1; the reload's set_start clears it before the
                                                                sequencer can reach ON, and the ingress swaps
                                                                only on functional blocks
top 92     ``state_next >= RELOAD`` stuck at 1 (partition       the partitions are drained before isolation and
           reset release)                                       the reload rewrites every shadow bank before a
                                                                swap; the RTL models no state loss with
                                                                VDD_PRC off. The unit bench of the sequencer
                                                                (``tests/unit/ctrl``) catches it, but the
                                                                mutant check does not run that bench
part 1     ``u_align.out_valid`` stuck at 1                     the gather reloads its return register with the
                                                                held value; no functional beat reads it without
                                                                a partition result
part 5     a clock gate's SE stuck at 0 (align rows)            matters only in test mode, where every vector
                                                                rewrites its rows before they are read; the RTL
                                                                has no chains, and the scan shift simulation of
                                                                the stitched netlist is where it would show
part 20    row-sum gate's count pipe bit stuck at 1             at LANES 12 each unit sum depends on the same
                                                                cycle's products alone, and the align rows load
                                                                only on row_done: equivalent in practice
part 92    ``count_delay`` not reset                            the scheduler's count resets with it, and three
                                                                reset cycles flush the pipe before any output
=========  ===================================================  ==============================================

Runs
----

The figures below are from the sign-off command's partial runs (``--only lock,design,bench,mutants,coverage,
gatesim``) on the RTL and the release layouts with the new bench, at both levels.

==========================  ======================  ======================
Figure                      release run             with the new bench
==========================  ======================  ======================
top mutants, all            26 of 30 (86.7%)        28 of 30 (93.3%)
top mutants, control        19 of 20 (95%)          19 of 20 (95%)
top coverage, lines         98.56%                  98.85%
top coverage, branches      97.48%                  97.84%
partition mutants, all      26 of 30 (86.7%)        27 of 30 (90%)
partition mutants, control  18 of 20 (90%)          19 of 20 (95%)
partition coverage          99.28%, 98.77%          100%, 100%
gate-level runs             20 of 20 each level     22 of 22 each level
==========================  ======================  ======================

The bench's eleven runs took 28.2 s of simulation at the top and 31.0 s at the partition level, against 40 s.
With the twelfth, the sign-off command's own run commands (``bench/run.*.log.cmd``), repeated one after another
on an otherwise idle machine, took 26.2 s at the top and 26.6 s at the partition level.

With the twelfth run (partial runs ``--only lock,design,bench,mutants,coverage,gatesim`` at both levels, default
draw): top mutants 28 of 30 and 19 of 20, coverage 98.85% and 97.84%; partition 27 of 30 and 19 of 20, coverage
100% and 100%; gate-level runs 24 of 24 at each level. The default draw's survivors are the seven above.

The first try of the planted fault named the SRAM by its whole path (``u_part2.u_store.u_sram_b0_s1``). It
passed on the RTL at both levels and in the top's gate-level runs, but the partition's gate-level runs flatten
its netlist, which renames ``u_store`` to ``u_u_store``, so the fault was never planted there and the run
reported ``MBIST run 1 done 11111 fail 00000, expected fail 00100`` on the synthesized and the final netlist.
The model now takes the partition (``+sram_fault=u_part2``) and the SRAM (``+sram_fault_ram=u_sram_b0_s1``)
apart and matches each in the instance name.

These runs judge the bench alone. The layouts are the release's and were not rebuilt, since no RTL, constraint
or flow file changed; the whole sign-off runs of the release (``halimede_prc_release.rst``) predate the new
bench.

Release 1.1
-----------

At the ECO's configuration (``--only lock,design,bench,mutants,coverage`` at 914d24d, default draw, with the
six mute runs as its extra bench) the top's figures are those of 1.0: 28 of 30 and 19 of 20 mutants, lines
98.86% and branches 97.88%. The draw numbers shift by one past the parser, so the mutants of the new logic are
15 (``mute_q`` stuck at 0, caught by mute_map) and 91 (the parser's write of CHAIN_MUTE suppressed, caught).
The survivors are 9, 10 and 93, which is 1.0's 92.

Survivor 92 (93 at the ECO) leaves the partition reset off at every power-up after the first. The 1.0 review
asked for a bench that kills it at both configurations. Three ways were tried, and none can:

* Loss of SRAM contents. The bench's SRAM models are the only bench code inside the design, and a model that
  loses its contents while VDD_PRC is off changes nothing at the ports: the partitions are drained before
  isolation, and the reload rewrites every shadow bank before the swap.
* Loss of register state. The bench may not reach inside the design (the sign-off command's bench rules), and
  the mutant build renames most internal registers, so the bench cannot make the partitions' flops unknown or
  random at power-off. Without that loss, a partition that skips its reset holds the drained, idle state that
  the reset would give it.
* The sequencer's unit bench (``tests/unit/ctrl``) as an extra bench. It fails on a copy of the sequencer with
  the mutation ("partition reset released after 6 cycles"), but the sign-off command plants mutants only in the
  design under the top-level bench. Built on the command's own mutant files with ``+signoff_mutant=92``, the
  unit bench compiles the unmutated module and passes.

The mutant therefore stays a survivor at both configurations. What it breaks is checked on the netlists: the
netlist power simulation cuts each partition off while its rail is down, so that its registers and SRAMs lose
their values, and fails if the partition reset is released less than 16 cycles after the rail is good again
(``tests/netlist/prc_partition_rail.sv``, ``make netlist-sims``), on the 1.0 top and on the ECO's.

The port fixes after release 1.4 moved the draw, and the partition reset's survivor became 94: the comparison
with RELOAD in ``u_power_seq.part_rst_n_q`` stuck at 1, which holds the partition reset released from
WAIT_ACK_LOW to PART_RESET. A fourth way catches it from the ports (reset_bb, 7e6e86e): a test_mode pulse in
WAIT_GOOD, after a rail lost in the middle of a data block, opens the clamps while the block still streams into
the partitions. Held in reset, they give nothing in the pulse; left running, they change the block's data.
The top's control mutants are at 100% with it (record ``halimede_prc_port_faults.rst``).
