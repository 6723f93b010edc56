halimede_prc: clock-domain crossings
====================================

The top's first whole sign-off run found 2,568 crossings in func and 2,176 in bypass with no [[crossing]]
entry, and its draft left the status snapshot's held data and the FIFO words without a scheme. The interface specification,
section Clock-domain crossings, now writes down every crossing and its structure and gives each one an entry that names only its own registers. The check was then run alone on the routed top of the
frozen RTL (fb0e5e6), the layout of the record "halimede_prc: routed from the frozen RTL"::

    signoff run signoff/halimede_prc.toml --only crossings --out build/so_cross -j 2

Entries
-------

=================================  ============  ============================================================
Crossing                           Scheme        Registers
=================================  ============  ============================================================
power handshake                    synchroniser  pwr_sleep, pwr_good, pwr_off_ack to ``u_power_seq.u_pwr_sync``
reset pins                         reset         rst_bb_n, rst_fb_n, trst_n to their ``prc_reset_sync`` flops
                                                 (five synchronizers), func and bypass
FIFO pointers                      synchroniser  ``wr_gray``, ``rd_gray`` to their Gray synchronizers, gated by
                                                 the other side's clear
FIFO reset handshake               synchroniser  ``wr_hold``, ``wr_echo``, ``rd_hold``, ``rd_echo``
FIFO words                         qualified     ``u_fb_fifo.slot[*].word`` to ``u_fb_parser.word`` and ``last``
MBIST run bit                      synchroniser  ``u_tap.mbist_run`` to ``u_mbist.u_run_sync``
MBIST results                      synchroniser  ``u_mbist.done_q``, ``fail_q`` to ``u_mbist.u_result_sync``
status flag and acknowledge        synchroniser  ``u_status.flag``, ``u_status.ack``
status held data                   qualified     ``u_status.held`` to ``u_status.image``
chain-head lockup latches          other         scan_in to ``scan_lockup_0`` and ``scan_lockup_2``
=================================  ============  ============================================================

The shift mode needs no entry of its own, because the check does not search it ("mode shift only shifts scan
chains, and was not searched").

The first run rejected the two Gray pointer synchronizers, because their flops are reset by the FIFO's clear
and not by a reset of design.json::

    fail synchroniser/u_fb_fifo.wr_gray: u_fb_fifo.wr_gray[0] to u_fb_fifo.u_wr_gray_sync.stage1[0]: logic
      between stage 1 (u_fb_fifo.u_wr_gray_sync.stage1[0]) and u_fb_fifo.u_wr_gray_sync.stage2[0] takes
      u_fb_fifo.rd_bridge, u_fb_fifo.rd_hold, u_fb_fifo.u_wr_echo_sync.stage2 and 1 more (a clear or an
      enable goes under gated_by)

The clear is part of the reset handshake that the interface specification describes, so each entry now lists
the four registers of its side's clear under gated_by (the hold and bridge bits and the synchronized hold and
echo of the other side). The reset synchronizers' outputs in that clear were accepted as resets. The second
run accepted every listed structure::

    OPEN  crossings    17 of 19 items passed, 198 s
    note: listed with a reason, and not verified: other/scan_in
    note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

Reset pins into the logic
-------------------------

The 975 crossings per mode that stayed unlisted all started at a reset pin and ended at ordinary logic (for
example rst_bb_n to ``u_fb_frontend.packet_open``, ``u_ingress.ready_q``, ``u_gather.chain[*].data_q`` and the
reset copy registers, trst_n to ``u_tap.dr_shift`` and ``u_status.image``). Synthesis had merged each reset
synchronizer's test-mode multiplexer into the reset logic behind it, with the pin as a direct input that case
analysis on test_mode could not cut, which is also why the mode constraints set those paths false. No
entry was written for them.

The RTL now passes the pin through a kept AND cell with test_mode (98cb4a4), and that was merged into this
branch. The synthesized netlist and layout of the top in the main build had not been rebuilt from it when this
record was written, so the check ran once more on the only layout of the new RTL that existed, the one from
the flow branch (synthesized at 20:23, routed at 21:01), copied into a separate build for that run alone::

    signoff run signoff/halimede_prc.toml --only crossings --out build/so_cross_preview -j 2

    FAIL  crossings    19 of 20 items passed, 218 s
    fail pending/unlisted/*: nothing fails under the pending row halimede_prc:crossings:unlisted/*: remove the row

Every reset pin now reaches only its synchronizer flops, every entry still matches (the two chain-head lockup
latches kept their names), and nothing is unlisted. The one failure is the open row in signoff/pending, which
must go once the main build holds a layout of the new RTL.

Results
-------

======================================  ==========  ==========  ===========================================
Run                                     func        bypass      note
======================================  ==========  ==========  ===========================================
first whole run, earlier layout         2,568       2,176       no entries
routed top of the frozen RTL            1,673       1,673       no entries (whole run on the main build)
the same, with the entries              975         975         every listed scheme accepted
new RTL, flow branch's layout           0           0           every listed scheme accepted
======================================  ==========  ==========  ===========================================

The figures are crossings with no entry. On both layouts the entries cover 698 crossings in each mode: 528
FIFO word bits, 128 status bits, 30 synchronizer inputs, 10 reset-synchronizer flops and 2 lockup latches.

Not checked
-----------

The check judges structure only. Gray coding, the data's stability, pulse widths and reconvergence rest on the
testbench, and the scan lockup entry rests on its reason alone. The lockup latch names come from the chain
stitching, so a new layout can rename them. The shift mode was not searched. The check has not yet run on a
layout of the new RTL from the main build. No bench run asserts rst_bb_n while a STATUS copy crosses to tck,
the case in which the interface specification allows a mixed image.
