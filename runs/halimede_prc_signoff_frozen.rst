halimede_prc: whole sign-off run on the frozen RTL's layout
============================================================

This run judged the routed top built from the RTL frozen at fb0e5e6 with the clock-stage fix of 76aab24 (CSI
SRAMs on ungated clock nets), the layout of ``halimede_prc_frozen_route.rst``. It was started at d604c60 with
``--record`` (runs/signoff.csv) and took 2 h 42 min on a machine shared with other runs. Its classes are the
starting list of the closure below; nothing was changed in the layout before it.

Results
-------

=============  ============  ===============================================================================
Check          Verdict       Figure or first line
=============  ============  ===============================================================================
lock, size     PASS          45,777 synthesized cells
design, bench  PASS          15 bench runs on the RTL
coverage       PASS          lines 98.6%, branches 97.5%
mutants        PASS          86.7% of all, 95% of control mutants
gatesim        PASS [1]      every run on the synthesized and the final netlist
power          PASS [1]      329.2 mW (top 69.1 mW with the CSI SRAMs, 65.04 mW per partition)
macros, grid   PASS          11 of 11, 9 of 9
routing, lvs   PASS          no open, short or router marker; 7 of 7
drc            PASS          3 of 3 on 281 of 1,404 windows
corners, sdc   PASS          14 of 14, 31 of 31
structure      PASS          7 of 7
placement      PASS [1]      legal; failed only on the stale pending row
goals          PASS          8 of 8
equiv, rtl     ERROR         ``[[inserted]] ports: u_part*/scan_in* matches no port of the final netlist``
crossings      FAIL          1,673 crossings a mode with no ``[[crossing]]`` entry
electrical     FAIL          slew: 151 pins over at SS, worst 1.29 ns; 28 ports without a buffer
slack          FAIL          setup +9.5 ps; hold -18.5 ps at FF (stream inputs), -77.7 ps in shift (scan_in[11])
clocks         FAIL          port skew 44.1 ps against 35.45; clock slew 72.3 ps against 60 at TT (2 pins)
exceptions     FAIL          5 of 22 exceptions without a reason next to them
ir             FAIL          VDD 1.15%, VDD_PRC 3.83%, VSS 3.08% against 2.0%
levels         FAIL          the partition's passing run predates RTL changes made while this run went on
record         FAIL          only on the stale pending row
=============  ============  ===============================================================================

[1] The check itself passed; the verdict line counts it as failed because the pending row written for the
earlier layout no longer had anything under it.

Report lines::

    fail hold/func/FF: -0.018518 ns (at least 0), stream0_data[12] to u_ingress.stream[0].data_q[12]$_DFF_P_/D;
      218 of 31753 endpoints miss
    fail hold/shift/SS: -0.077744 ns (at least 0), scan_in[11] to scan_lockup_0/D; 6 of 31769 endpoints miss
    fail port_skew/func/SS/clk_bb: 0.044119 ns (at most 0.03545), u_ingress.stream[1].data_q[56]$_DFF_P_/CLK
      at 0.5773, mean 0.5332; 396 of 805 port registers over
    fail slew/func/SS: 151 pins over; worst _047859_/A1 1.29 ns (at most 0.32)
    fail port_buffers: 28 ports meet logic with no buffer or pad between
    fail drop/VDD_PRC: 3.828 % (at most 2), 26.8 mV at u_part3 (270.162, 68.196)
    fail drop/VSS: 3.0846 % (at most 2), 21.6 mV at u_part0 (87.426, 318.33)

Classes and what closes them
----------------------------

==============================  ====================================================================  ==========================================
Class                           Cause                                                                 Fix (run record)
==============================  ====================================================================  ==========================================
Setup                           met (+9.5 ps); the MBIST compare path of the earlier run is gone      register on the CSI read data for the
                                with the SRAMs on ungated clocks                                      compare (``halimede_prc_rtl_closure.rst``)
Hold at the stream inputs       port registers clocked up to 44 ps after the mean arrival that the    budgets read again after the tree, port
                                budgets count from                                                    registers moved to matching clock nets
                                                                                                      (``halimede_prc_electrical.rst``)
Hold in shift                   scan_in entered a top segment ending in a lockup latch                partition first, top segment after the
                                                                                                      clamp (``halimede_prc_scan_order.rst``)
Port skew                       the same late port registers                                          as for the stream input hold
Slew                            scan_en and test_mode held constant in the flow, so never buffered    both timed as free inputs during repair
Port buffers                    scan ports and handshake ports joined straight to logic              a buffer on every switching port
Crossings                       no entries yet; 975 a mode through the merged reset bypass            entries (``halimede_prc_crossings.rst``);
                                                                                                      kept AND cell in the bypass
equiv, rtl                      a macro pin listed as a port; then the rewired partition scan inputs  chain order, ``ports = ["scan_out*"]``
IR                              sign-off draws each partition's current from its M6 pins on the        M8/M9 mesh and a centre strap
                                centre line, 4.1 um from the nearest VDD_PRC strap                    (``halimede_prc_grid.rst``)
Exceptions                      reset false paths and scan exceptions without an adjacent reason      reset false path removed; see next run
Levels                          partition run predates the RTL changes                                partition run again on the new RTL
==============================  ====================================================================  ==========================================

Not judged here: antenna (the kit has none), frozen and rebuilt (nothing listed).
