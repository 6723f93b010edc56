Runs
====

Each row is a run that decided something. Slack is at the slow corner for setup and the fast corner for hold, in
ps. Overflow is the placer's final density overflow until the partition is routed, and the DRC count is the
router's. Area is standard-cell area (taps included) plus SRAMs, in um2.

==========  ===============  ===============  ======  ======  =========  ========  ======  ===============
Date        Level            Stage reached    WNS     TNS     Hold       Overflow  DRC     Area
==========  ===============  ===============  ======  ======  =========  ========  ======  ===============
2026-12-21  prc_partition    synthesis        -60.1   -5812   (none)     (none)    (none)  12,488
2026-12-21  prc_partition    placement        +26.5   0       -9.8 [1]   0.099     (none)  13,337
2026-12-21  prc_partition    clock tree       +12.3   0       +6.5       (none)    (none)  13,469
2026-12-21  halimede_prc     placement        -834.9  -40690  -9.3 [1]   0.095     (none)  14,018 [2]
==========  ===============  ===============  ======  ======  =========  ========  ======  ===============

[1] Ideal clocks, before the clock tree and hold repair.

[2] LANES 12. The rows above are at LANES 10.

[2] Top cells and CSI SRAMs, partitions excluded; placeholder partition views, so an estimate.

Records: ``prc_partition_first_synthesis.rst``, ``prc_partition_first_placement.rst``,
``halimede_prc_first_placement.rst``.
