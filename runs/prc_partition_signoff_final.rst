prc_partition: whole sign-off run on the closure RTL
====================================================

The partition's own files did not change after its first passing run (``prc_partition_signoff_pass.rst``), but
its bench is the top's testbench and its file list holds the common wrappers, and both changed with the top's
closure (the reset synchronizer's kept AND cell, stream ready from one register, the BIST compare register, a
TAP reset test). The top's level check needs a passing partition run on the same files, so the partition was
judged again at 594066f with ``--record``, on the same GDS (its layout was rebuilt from an empty folder and came
out byte-identical, see ``halimede_prc_integration.rst``).

The verdict was SIGNOFF PASS, with 28 checks passing, after 42 minutes on a shared machine::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS prc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===================  ===================
Figure                      First passing run    This run
==========================  ===================  ===================
Setup, slow corner          +18.3 ps             +18.3 ps
Hold, fast corner           +4.3 ps              +4.3 ps
Static drop                 0.22%                0.22%
Placed cells                37,125               37,125
Utilization                 63.2%                63.2%
Clock skew / port skew      17.0 / 8.7 ps        17.0 / 8.7 ps
Lines / branches covered    not in its record    99.3% / 98.8%
Mutants, all / control      86.7% / 90%          86.7% / 90%
==========================  ===================  ===================

The record check wrote the same 16 figures to runs/signoff.csv as before, so that file did not change.
