Second draw of the sign-off command's samples (--seed 2)
========================================================

The sign-off command samples the DRC windows and draws the mutants; ``--seed 2`` gives another draw. The runs were
``signoff run signoff/LEVEL.toml --only drc --seed 2`` and ``--only mutants --seed 2`` at both levels on the
layouts and RTL of ``halimede_prc_signoff_bench.rst`` (the same GDS as the release), each with its own
``--out``, and again ``--only mutants --seed 2`` after the bench's twelfth run was added.

DRC on other windows
--------------------

::

    halimede_prc   PASS drc: the deck ran on 281 of the die's 1404 windows; 258 rules; 0 wires, vias or pins of
                   the database missing from the GDS, 0 cells differ (3757 s at -j 4)
    prc_partition  PASS drc: the deck ran on 51 of the die's 252 windows (658 s at -j 4)

With the draws of the whole sign-off runs, the deck has now run on two samples of a fifth of each die; the rest
of the windows have not been checked. Markers in rules that stock blocks break as well are not judged by the
command (544,057 at the top, 35,449 in the partition), as in every run.

Mutants of the second draw
--------------------------

=====================  =========================  ==================================
Level                  bench of 77c2b95           with the twelfth run
=====================  =========================  ==================================
top, all               27 of 30 (90%)             28 of 30 (93.3%)
top, control           18 of 20 (90%)             18 of 20 (90%)
partition, all         29 of 30 (96.7%)           30 of 30 (100%)
partition, control     17 of 20 (85%)             17 of 20 (85%)
=====================  =========================  ==================================

The twelfth run catches top 27 (the MBIST result pair: the fail update of a group before its done, tied to 0)
and partition 13 (the March engine's compare of a word read as 0). These survivors stand:

=========  ===================================================  ==============================================
Survivor   Mutation                                             Why no port shows it
=========  ===================================================  ==============================================
top 10     ``u_status.held`` not reset                          after rst_bb_n the interface lets STATUS show
                                                                the values from before the reset until the
                                                                next copy (Status snapshot), which is all that
                                                                changes
top 29     a clock gate's SE inverted (partition 0, align       the align rows then load in every cycle; every
           rows)                                                row is rewritten before it is read, as for the
                                                                first draw's partition 5
top 94     ``pending`` set again at a take (status snapshot)    a copy follows every handshake instead of every
                                                                256 cycles; the interface bounds a capture's
                                                                age, which stays within the bound, and no run
                                                                measures the copy interval
top 101,   ``position_delay`` cleared in every cycle (row-sum)  at LANES 12 the phase is 0 for every position,
part 106                                                        so the position pipe changes no select; the
                                                                command's proof did not finish at this size
part 95    ``done`` stuck at 0 in the March engine's address    no branch that the mutant opens assigns the
           logic                                                address, so the address is the same in every
                                                                cycle
part 102   the March engine's chip enable at 1 while a test     extra reads of the last address while the
           is selected (one SRAM)                               engine idles inside a test, which no compare
                                                                uses
=========  ===================================================  ==============================================

The reasons come from reading the RTL and the mutation; no proof was run for them, and the command's own proof
did not decide these mutants. The default draw, which the sign-off runs judge, is unchanged by these runs.
