halimede_prc: first whole sign-off run
=======================================

This run judged the routed top of ``halimede_prc_route.rst``, the database that was routed past the route
stage's gate and then went through the ECO stage (setup -33.3 ps by the router's timer). Its RTL is the one
before the reset copies, the coefficient relay and the eliminator's row loads (fb0e5e6, 5e89e50, 030de78).
The partition's own sign-off had ended with SIGNOFF FAIL, so the level check could not pass here.

Results
-------

=============  ============  ===============================================================================
Check          Verdict       Figure or first line
=============  ============  ===============================================================================
lock, size     PASS
design, bench  PASS          15 bench runs on the RTL
coverage       PASS
mutants        PASS
macros         PASS          11 of 11
grid           PASS          9 of 9
routing        PASS          6 of 6, no opens, shorts or router markers
lvs            PASS          7 of 7
corners        PASS          14 of 14
parasitics     PASS
sdc            PASS          31 of 31
constrained    PASS          26 of 26
exceptions     PASS          3 of 3
placement      FAIL          check_placement: region placement (147)
structure      FAIL          4 lockup latches and 12 framing inputs of streams 1 to 3 not listed
crossings      FAIL          2,568 crossings (func) and 2,176 (bypass) with no [[crossing]] entry
equiv, rtl     FAIL          14,176 registers and the 16 partition scan inputs differ (scan not declared)
gatesim        FAIL          8 of 10 runs fail on the final netlist, every run passes on the synthesized one
power, ir      ERROR         the workload fails on the final netlist
electrical     FAIL          slew 225 pins over at SS (201 of them scan_en at SE pins), 22 ports unbuffered
slack          FAIL          setup -16.3 ps in func and bypass at SS, 16 endpoints, -84.6 ps in all
clocks         FAIL          port skew 44.6 ps against 35.45, at u_rst_bb_sync.stage2
drc            PASS          3 of 3, on 281 of the die's 1,404 windows
goals          PASS          7 of 7 (12 lanes, 3,000 bins per 1,000 cycles, latency 13, set 34,100 cycles)
levels         FAIL          no run of the partition has judged the partition GDS that the top holds
record         ERROR         runs/signoff.csv has no row for the top: the run was made without --record
=============  ============  ===============================================================================

The verdict was SIGNOFF FAIL, with 17 checks passed, after 107 minutes.

The report's lines for the functional faults::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (212 errors), after:
      [32960000] error: block 181 (kind 0, 256 beats) beat 0 matches no candidate
    fail setup/func/SS: -0.016288 ns (at least 0), u_csi_store.u_csi_lo.u_macro/rd_out[202] to
      u_mbist.u_march.fail$_SDFFE_PP0P_/D; 16 of 30553 endpoints miss, by 0.08459 ns in all
    fail port_skew/func/SS/clk_bb: 0.044637 ns (at most 0.03545), u_rst_bb_sync.stage2$_DFF_PN0_/CLK at
      0.5714, mean 0.5268; 1 of 805 port registers over

Causes and fixes
----------------

The gate-level runs fail only after the engine has recomputed a set. The clock stage had hung both CSI SRAMs
on the nearest register net that led back to clk_bb, and the walk back passed through clock gates, so each
SRAM was clocked behind a gate (``clknet_leaf_0__015502__column0``). An equivalence run of the project's own showed the
SRAM clock pins as the first difference once the scan joins were set aside. The clock stage now takes only
ungated nets (76aab24). The same fault explains power and ir, which run the workload on that netlist.

The region fault came from overlapping placement regions and is fixed in the floorplan (6fcbd8c). The
structure items are now listed under [[allow]] (a run of that check alone passes), and scan is declared under
[[inserted]] for equiv and rtl, not yet rerun. The crossings need [[crossing]] entries for the design's
synchronizers, FIFO pointers and the status snapshot. The slew misses are the scan_en tree at the copied clock
gates, and the 22 unbuffered ports include every scan_out behind its clamp. Stream ready is still gated by the
synchronized reset, so that synchronizer counts as a port register and breaks the port skew limit.

The committed flow, run again from the same placement scripts with the fixed regions and SRAM clocks, passed
its own gate at global routing (setup -6.6 ps, hold +6.8 ps) and routed with setup +0.4 ps, hold +8.6 ps and no
router violation. Its ECO stage changed nothing. That database has not been through sign-off.

The flow on the RTL of fb0e5e6 (reset copies, coefficient relay, row loads), run in full from synthesis,
gave 45,783 cells and 15,066 registers, -68.4 ps at the tree, -25.1 ps at global route (inside the gate of
5% of the period), -18.6 ps routed and -13.0 ps after the ECO stage, with hold +2.7 ps and no router
violation. Its worst paths at the tree were stream ready behind the reset (-68.4 ps), the engine's chunk
products (-67.7 ps) and the reciprocal's remainder (-65.0 ps). On that database the floorplan, clamp and
scan shift checks pass.

Not run
-------

Sign-off of either later database, and flat timing across both levels. Every remaining failure stands in
the pending list.
