prc_partition: whole sign-off run passes
========================================

The whole sign-off command ran again on the partition's final layout (RTL frozen at fb0e5e6, layout of
7bfaa3d's netlist, which the freeze did not change) after the testbench answered the failures of the first run:
the withdrawn-sleep case of the power run, the survivors of the partition's mutant draw (now 26 of 30 and 18 of
20) and the coverage run that stopped on the power run. The command was run with ``--record``, which rewrote the
partition's rows of ``signoff.csv``.

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        54 of 54 items passed
    PASS  bench        13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS prc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ==================
Figure                         Value
=============================  ==================
Setup slack (slow)             +18.3 ps
Hold slack (fast)              +4.3 ps
Synthesized cells              34,098
Core area                      22,137 um2
Power (test=workload)          65.0 mW
=============================  ==================

Paths that touch the SRAMs rest on their typical-only views, so those slacks are estimates. The top's level
check has not yet read this run: the top's own whole run came before it.
