halimede_prc: the top rebuilt with the closure changes
======================================================

This build joins every change made after the frozen RTL's whole sign-off run: the RTL fixes of
``halimede_prc_rtl_closure.rst`` (stream ready from one register, the kept AND cell in each reset
synchronizer, a register stage before the BIST compare), the flow changes of ``halimede_prc_electrical.rst``
(scan_en and test_mode buffered, a buffer on every switching port, port budgets read again after the tree,
port registers moved to clock nets at the mean arrival), the mesh of ``halimede_prc_grid.rst`` and the chain
order of ``halimede_prc_scan_order.rst``. It was built with four threads from the flow and RTL of a44e658, which later commits up to the sign-off
run leave unchanged.

Stages
------

=================  ==========  ==========  =========  ================  ====================================
Stage              Setup WNS   Setup TNS   Hold WNS   Cells (no taps)   Note
=================  ==========  ==========  =========  ================  ====================================
placement          +21.8 ps    0           +4.4 ps    53,521            ideal clocks
clock tree         -39.5 ps    -1,221 ps   +6.3 ps    65,568            6,355 hold buffers
global route       -68.1 ps                +1.2 ps                      below the gate's -35.5 ps
detailed route     -53.3 ps    -1,267 ps   -2.6 ps    71,955            0 router violations
ECO                -52.2 ps    -1,242 ps   +2.4 ps    72,673            0 router violations
=================  ==========  ==========  =========  ================  ====================================

The route stage stopped at its gate with the default window (5% of the period). The run went on with
``ROUTE_GATE_PCT=12``, so that the whole sign-off run could judge every other class on the new RTL; the setup
miss stays open in ``signoff/pending``.

Where setup is lost
-------------------

Every path under -20 ps lies in the ZF engine's Gram unit and complex multiplier, between registers of the
same leaf tree::

    -52.22 u_zf_engine.u_gram.y2[0] -> u_zf_engine.u_gram.p2_chunk[0][12]
    -48.39 u_zf_engine.u_gram.y2[5] -> u_zf_engine.u_gram.p2_chunk[1][17]
    -29.35 u_zf_engine.u_elim.u_cmul.k1_chunk[0][13] -> u_zf_engine.u_elim.u_cmul.k1[44]

On the worst path the launch flop (SDFHx1) drives 18 loads at 115 ps slew, and four hold buffers (108 ps) sit
in front of the capture pin. Placement meets setup with ideal clocks (+21.8 ps); the tree costs 61 ps. The
leaf trees run ten buffers deep below the leaf buffer (insertion up to 664 ps at the slow corner), so the 5%
derates part launch and capture by about 74 ps before pessimism removal, and the clock stage put in 6,355 hold
buffers, most of them ahead of ZF registers, which then take setup. The remedy is a shallower leaf tree (fewer
levels for the same sinks) or room for the ZF engine's arithmetic, not another round of repair.

One attempt on the tree was tried and dropped: assigning every top sink to the leaf of its unit's quadrant,
so that a unit's own paths stay on one leaf. At the clock stage it gave -77.8 ps against
-39.5 ps, with the complex multiplier's own paths the worst, so the leaf of a path was not the cause.

Partition reproduced
--------------------

The partition was rebuilt from the same commit in an empty build folder (synthesis, every layout stage, views
and GDS, about three minutes of layout on four threads). Its ECO-stage DEF is byte-identical to the one that the
partition's passing sign-off judged (sha256 4f7c320f...), and so is its synthesized netlist, so the change of
the reset synchronizer (which the partition's file list contains but does not instantiate) leaves the signed-off
partition as it was.

Not run on this build: the scan shift and netlist simulations, equivalence and the checks across the levels;
the whole sign-off run that follows judges the rest.
