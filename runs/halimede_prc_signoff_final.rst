halimede_prc: whole sign-off run on the closure layout
======================================================

This run judged the top of ``halimede_prc_integration.rst`` after the ECO stage renamed the port nets
(b3c6194), with the partition's second passing run (``prc_partition_signoff_final.rst``) under it. It was made
with ``--record`` and took 1 h 19 min on twelve cores. The verdict was SIGNOFF FAIL, with 25 checks passing,
against 17 on the frozen RTL's layout (``halimede_prc_signoff_frozen.rst``)::

    SIGNOFF FAIL halimede_prc (not signed off): 25 passed; failed: sdc; open: slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

Results
-------

=============  =================  ==================================================================
Check          Frozen layout      This run
=============  =================  ==================================================================
equiv, rtl     ERROR              PASS (6 of 6, 7 of 7)
crossings      FAIL (1,673)       PASS, 712 crossings, each under its entry
structure      PASS               PASS
levels         FAIL               PASS, the partition's passing run on the same GDS and RTL
ir             FAIL               PASS: VDD 0.709%, VDD_PRC 1.46%, VSS 1.83% against 2.0%
power          PASS               PASS, 328.3 mW
gatesim        PASS               PASS, 20 of 20
drc, lvs       PASS               PASS (281 of 1,404 windows), PASS
mutants        PASS               PASS, 86.7% of all, 95% of control mutants
coverage       PASS               PASS, lines 98.6%, branches 97.5%
exceptions     FAIL               PASS
hold           -77.7 ps           +0.5 ps, every mode and corner
port skew      44.1 ps            29.7 ps in func at SS (limit 35.45); 74.0 ps in bypass
setup          +9.5 ps            -46.9 ps between registers, -133.1 ps to scan_out in bypass
slew           151 pins           2 pins (hold buffers' inputs, worst 336 ps against 320)
clock slew     72.3 ps at TT      70.3 ps at TT on 3 clock pins (limit 60)
sdc            PASS               FAIL: scan_out has no output budget in bypass
=============  =================  ==================================================================

Report lines::

    fail setup/func/SS: -0.046866 ns (at least 0), u_zf_engine.u_gram.y2[0]$_DFFE_PP_/QN to
      u_zf_engine.u_gram.p2_chunk[0][12]$_DFFE_PP_/D; 66 of 32824 endpoints miss, by 0.7491 ns in all
    fail output_setup/bypass/SS: -0.13314 ns (at least 0), u_gather.chain[1].data_q[5]$_DFF_P_/QN to scan_out[7]
    fail port_skew/bypass/SS/clk_bb: 0.07401 ns (at most 0.03545), u_passthrough.stage[8].chain[3].data_q[64]
    fail slew/func/TT: 70.308 ps (at most 60), u_gather.part[0].done_q$_DFF_P_/CLK; 3 of 15585 pins over
    fail output_delay/bypass: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives
      output_ns

Causes
------

Three of the misses have one cause. With the chain order of ``halimede_prc_scan_order.rst``, scan_out carries
the last flop of a top segment instead of a clamp that bypass holds at 0. The functional constraints already
made scan_out false; the bypass constraints did not, so in bypass scan_out got the default half-period budget,
its last flops counted as port registers (port skew 74.0 ps) and one of them missed the budget (-133.1 ps).
The bypass constraints now make scan_out false as the functional ones do (commit after this run); a
``--only sdc,exceptions,clocks,slack`` run on the same layout with that change judges the rest (see below).

The setup miss between registers is the ZF engine's, as the integration record describes. The slew misses are
two hold buffers' inputs, and the clock slew three leaf pins, all left by the repair of the ECO stage.

Not judged: antenna (the kit has none), frozen and rebuilt (nothing listed).

After the run
-------------

These changes came after the run and were judged only as stated.

* The bypass constraints make scan_out false. The early run on the top's placement passes sdc (31 of 31) and
  exceptions. A partial run on the final layout with that change (``--only sdc,exceptions,clocks,slack``, 84
  minutes on three cores) passes sdc (31 of 31) and exceptions, port skew passes in every mode (29.7 ps at SS
  in func and bypass), and slack and clocks keep only the setup miss between registers (-46.9 ps) and the
  clock slew at TT (70.3 ps)::

      OPEN  slack        61 of 63 items passed
      PASS  exceptions   3 of 3 items passed
      OPEN  clocks       30 of 33 items passed
      PASS  sdc          31 of 31 items passed
* The project's floorplan check follows the new chain order (partition first from its own port, top segment
  after the clamp) and fails on a top DEF whose chain 0 misses its partition.
* The isolation simulation's X scan waives two signals at the start of its dump only: the CSI BIST read
  register, which is clocked only while a test runs, and the March compare behind it. Both are X until the
  first BIST, and the fail flop reads the compare only in a check cycle of a running test. Going unknown later
  still fails, and the clamp case still fails the check. A reset or qualifier in the RTL would remove the
  waiver; it was not made here, since it would need another whole run.
* The netlist isolation run counts scan_out like a register (known to X), since it now carries a top
  segment's last flop. On the final netlists all four simulations pass (isolation, power sequences, BIST of 26
  SRAMs, scan shift), and their failure cases fail.
* A CI run from a clean clone at 163ae87 rebuilt both levels; their ECO-stage DEFs are byte-identical to the
  ones judged here (top sha256 0e87b336..., partition 4f7c320f...).
