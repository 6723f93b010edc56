halimede_prc: isolation, power sequence, MBIST and scan simulations on the final netlists
=========================================================================================

Exit criterion 3 asks for the isolation, power-sequence, scan-shift and BIST simulations on the final netlist.
Until now the first three ran on the RTL only (``make iso-sim`` and the testbench's power and tap runs). This
record covers their netlist versions in ``tests/netlist`` and the scan shift run from the same netlists. Every
run is on the top's final netlist with the partition's final netlist under each of ``u_part0`` to ``u_part3``,
in the four-state simulator with the kit's cell models and their specify blocks off, so every register starts
at X and every cell is zero delay.

How the testbench sees the netlists
-----------------------------------

No new sequences were written. ``netlist_tb`` instantiates the top-level testbench ``halimede_tb`` whole, and
the power and tap runs are its own ``+test=power`` and ``+test=tap``, with their scoreboard and expected data.
The testbench reaches the design only at its ports, so it runs unchanged on a netlist. Around it are:

* A model of the VDD_PRC rail. The rail is on while pwr_good is 1, as the power controller model drives it. The
  partition's netlist is renamed ``prc_partition_core`` and placed under a module ``prc_partition`` that takes
  its place in the top's netlist. While the rail is off every output of that module is X, and so is every input
  of the netlist inside but the clock, so its registers lose their values within a few cycles. The six SRAM
  models of each partition fill with X when the rail falls. After 256 cycles off, the partition's clock stops
  too, because a partition full of X with its clock running cost about 2.7 ms of simulation a cycle more than
  one that is on. Nothing forces a clamp or any net of the top.
* SRAM models. The models of ``tb/models`` are used as they are, renamed to ``*_array`` under a model of the
  macro's name that records every read and can plant a stuck-at-0 bit in one word of one SRAM (``+sram_fault``).
  The two CSI SRAMs, which are on VDD, start with random words rather than X. The reload computes all 256 groups,
  also those the testbench never sends, and X words there went straight into the engine's registers
  (``u_zf_engine.u_gram.record_word``) on the first try.
* A watch list, written by ``make_watch.py`` from the top's netlist. It finds the 15,070 register and latch
  outputs of the top, and the clamps by structure: the only load of each of the 412 partition output bits must
  be an AND2 cell, whose other input is the enable (27 enable nets). It stops if a partition output has any
  other load. No name of the RTL is used, so the benches hold when the layout renames nets.

The checks of each verdict are these.

==========================  =====================================================================================
Verdict                     Fails on
==========================  =====================================================================================
NETLIST ISO                 A top register that changes from a known value to X (all 15,070 read every 8
                            clk_bb edges), a clamp output that is X while the rail is off or the clamps are
                            closed (every edge), or an unknown top output (every edge; scan_out while the rail
                            is off). It also needs a rail-off period with beats through the bypass.
NETLIST POWER SEQUENCE      A clamp enable at 1 while the rail is off or when pwr_off_req rises. pwr_off_req
                            falling before pwr_off_ack = 1 and pwr_good = 0 have stood together for three
                            cycles. A partition rst_n at 1 while the rail is off, or released less than 16
                            cycles after the rail came on. Isolation released, or a partition's first vector
                            after its reset, before all 768 words (256 groups in three slices) of the bank it
                            reads were written since that reset.
NETLIST MBIST COVERAGE      An SRAM model that was not read back as solid 0 and as solid 1 at every word, or a
                            count of SRAM models other than the netlists' 26.
BENCH                       Every check of the top-level testbench, including the data of the first blocks after
                            each power-up against the generation that the reload computes, and the MBIST
                            register's done and fail bits through the TAP.
==========================  =====================================================================================

test_mode forces the clamps open and the partition reset off, also with the rail down, and the power run raises
it for eight cycles in the off state to check that it holds pwr_off_req at 0. The partitions' X then enters the top by
design. In the first run it reached the MBIST result synchronizer (``u_mbist.u_result_sync.stage2[5]`` to
``[8]``, the done and fail bits of the partition groups) at the next tck edge. The iso and sequence checks
therefore pause while test_mode is 1 and for 64 clk_bb cycles after, which covers two tck periods. The chip must
not raise test_mode while VDD_PRC is off.

Netlists
--------

``make netlist-sims`` takes ``build/signoff/halimede_prc/layout/final.v`` and
``build/signoff/prc_partition/layout/final.v``, the final netlists that the sign-off command writes, so that
``make signoff`` can run it after its own runs. ``NETLIST_FROM=flow`` writes both from the ECO stage of each
level's flow instead (12 s for both), and ``NETLIST_TOP`` and ``NETLIST_PART`` name any other pair. The pair is
copied to ``build/netlist/source`` before the runs, and the scan shift (``make netlist-scan``) runs the trace and
the bench of ``make scan-shift-top`` on that same copy.

The runs below used the sign-off netlists of the frozen RTL, the top's of 19:12 and the partition's of 18:07,
with the testbench as it stands after the RTL changes that followed the top's first sign-off run (its tap run
now also pulses trst_n with test_mode at 1). The power sequences also passed on the netlists written from the
flow's ECO stages (``NETLIST_FROM=flow``, the top's of 17:46 and the partition's of 19:19) in 128 s.

Results
-------

==================  ===============================  =======  ======  ===============================================
Target              Run                              Verdict  Time    Figures
==================  ===============================  =======  ======  ===============================================
netlist-iso         +test=power, 91,840 cycles       PASS     141 s   0 registers went unknown in 12,062 reads; 0
                                                                      unknown clamp outputs; 11,251 cycles off
                                                                      (3,100 before the first power-up), 11,221
                                                                      bypass beats in them
netlist-power       the same run                     PASS     (same)  3 pwr_off_req rises, 2 isolation releases;
                                                                      per partition 3 reset releases and 2 reloads
                                                                      checked at the first vector; 89,861 chain
                                                                      beats, 0 errors, latency 13
netlist-mbist       +test=tap                        PASS     45 s    MBIST done 11111 fail 00000; 26 of 26 SRAM
                                                                      models read as solid 0 and 1 at every word
netlist-scan        scan shift, 16 chains            PASS     23 s    2,188 to 2,190 stages; clamp enables held at
                                                                      1 and pwr_off_req at 0 throughout
==================  ===============================  =======  ======  ===============================================

The time is the simulator's, compile included, and it varied by a quarter with the load of the machine (the
power run took 114 s to 141 s). ``make netlist-sims`` runs the power sequences once for both of the first two
targets and took 226 s in all, and ``make netlist-sims-fail`` took 294 s.

Bad inputs
----------

Each target has a ``-fail`` target that must fail on a copy of the top's netlist with one fault, or with a fault
planted in one SRAM model. A failing case stops at its first error, except that an unknown clamp output alone
lets it run on until a register is seen to go unknown.

===========================  ==============================================  ========================================  ======
Case                         Fault                                           Reported                                  Time
===========================  ==============================================  ========================================  ======
netlist-iso-fail             the enable of u_part2's out_valid clamp tied    ``u_gather.part[2].result_q`` (42         58 s
(clamp_enable_high)          high                                            registers) unknown at 31,182 ns, rail
                                                                             off; the testbench itself passes
netlist-power-fail           u_part1's rst_n pin tied high                   u_part1: rst_n is 1 while the rail is     8 s
(partition_reset_released)                                                   off, at 116 ns
netlist-power-fail           u_part3's coef_valid pin tied low               isolation released before a bank of       57 s
(coefficients_lost)                                                          u_part3 was reloaded, at 26,404 ns
netlist-mbist-fail           bit 5 of word 37 of u_part2's                   MBIST run 1 done 11111 fail 00100         32 s
(sram_fault_part2)           ``u_store.u_sram_b0_s0`` stuck at 0
netlist-mbist-fail           bit 5 of word 37 of                             MBIST run 1 done 11111 fail 10000         36 s
(sram_fault_csi)             ``u_csi_store.u_csi_hi`` stuck at 0
netlist-scan-fail            the test_mode gate in front of the clamp        clamp enables away from 1 1,645 times,    21 s
(isolation_unforced)         enables sees test_mode at 0                     SCAN SHIFT FAIL
===========================  ==============================================  ========================================  ======

The first case is the one the iso check exists for: with one clamp left open, X reaches the gather's result
registers of partition 2 at the power-down, while every chain beat is still right, because the gather does not
select that partition during bypass. The SRAM for each fault is taken from the netlists (the first 256x128 macro
of the partition and the first 256x256 macro of the top), so the cases hold when the layout renames them.

What was not run
----------------

* The netlists of the RTL changed after the first sign-off (stream ready, reset synchronizer bypass, MBIST
  compare) had not been built into the sign-off folders when these runs were last made, so none of this has run
  on them yet.
* Timing. The runs are zero delay, without SDF, so they show function and X propagation, not glitches.
* Registers are read every 8 edges, because one read of all 15,070 costs about 5 ms of simulation. A register
  that goes X and back between two reads is not seen. An X that comes from a partition can only enter through
  a clamp output, and those are checked at every edge.
* The other runs of the testbench (workload, blocks, resets and the rest) were not run on the netlists here.
  The sign-off command runs them all on the final netlist in two-state simulation.
* ``own-checks`` in ``scripts/ci.mk`` does not list these targets yet, so ``make signoff`` does not run them.

On the closure layout
---------------------

All four ran again on the final netlists that the top's last whole sign-off run wrote
(``halimede_prc_signoff_final.rst``), with the partition's from its second passing run. The first isolation run
failed: scan_out showed X while the rail was off, because with the new chain order it carries the last flop of
a top segment, a data register that may never have been written. The bench now counts scan_out like the
registers, once it goes from known to X.

==================  ======  ==========================================================================
Run                 Result  Figures
==================  ======  ==========================================================================
netlist-iso         PASS    11,221 beats through the bypass while off; 0 registers or outputs went unknown
netlist-power       PASS    3 power-downs, stale pwr_good and withdrawn sleep covered; 0 sequence errors
netlist-mbist       PASS    26 of 26 SRAMs read back as all 0 and all 1
netlist-scan        PASS    16 chains
netlist-iso-fail    fails   42 registers unknown with a clamp enable tied high
==================  ======  ==========================================================================
