prc_partition: first routed partition
=====================================

This is the first pass of the partition through routing, at LANES 12 (set from the first counts), on the
planned core of 190.08 x 156.06 um. It gives the figures from which the outline is set. Slack is from the
router's own extraction, with the 5% derates and 10% on the SRAMs, at the slow and fast corners.

=============================  ============  ============  ============  ============
Figure                         Synthesis     Placement     Clock tree    Routed
=============================  ============  ============  ============  ============
Cells (placed: no taps, fill)  32,894        35,336        36,386        36,881
Cell area (taps included)      4,661 um2     5,373 um2     5,506 um2     5,550 um2
Utilization                                  46.5%         47.0%         47.1%
Slow-corner WNS                              +8.8 ps       +0.8 ps       +0.4 ps
Fast-corner hold WNS                         -9.8 ps [1]   +5.5 ps       +6.5 ps
=============================  ============  ============  ============  ============

[1] Ideal clocks.

The router finished with no violations, and 257,749 um of signal wire on M2-M6. The tree reaches its sinks in 195
to 208 ps with 13 ps of skew. SLVT is 294 of 36,881 cells (0.8%). A second rebuild of every stage from the floorplan gave the same
figures.

Every one of the worst paths starts at the row-sum phase register::

    u_row_sum.phase[1] -> u_row_sum.unit_re[103]     +0.42 ps (routed, slow corner)

The register's output is decoded, buffered to 15 loads and used as the operand select of the row-sum units, and
the add of the selected operands follows in the same cycle. About 180 ps pass before the first full adder. A copy
of the decoded select per unit, registered a cycle earlier, would give the add its whole period. The other
group of near-critical paths (+3.6 ps) is the operand fan-out into the first multiplier stage of lane 9.

At 63% utilization this partition needs a core of about 22,200 um2, for example 147 x 151 um with the SRAM row
of three mirrored pairs and 14 um channels. The outline has not been changed yet.

Not run: sign-off timing with its own extraction, and every sign-off check beyond the early run.
