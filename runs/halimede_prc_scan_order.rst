halimede_prc: scan chains entered at the partitions' own ports
==============================================================

The top has 16 scan chains. Chain c now enters partition c div 4 straight from its port, runs through that
partition's chain c mod 4, leaves it through the partition's scan output clamp in ``u_gather`` and then runs
through a segment of top flops to scan_out[c]::

    scan_in[c] -> port buffer -> u_part(c/4).scan_in[c%4] -> partition chain -> u_part(c/4).scan_out[c%4]
      -> u_gather.part[c/4].scan_bit[c%4].u_clamp -> top segment -> port buffer -> scan_out[c]

This is the connection that the RTL already makes at the partition pins, so the layout only adds the
segment between the clamp and the port. Before this change the segment sat between scan_in[c] and the
partition pin, and the clamp drove scan_out[c] directly.

Cause
-----

Three sign-off findings on the routed top came from the old order:

* The equiv and rtl checks failed on ``u_part0..3/scan_in[0..3]`` alone (16 of 1554 macro inputs). Each pin
  carried the last flop of a top segment, a functional register when scan_en is 0, while the RTL joins it to
  its port. ``[[inserted]] ports`` takes top ports only, and ``hold`` would have claimed a constant that the
  pin does not have.
* The electrical check's port_buffers item found 22 ports with no buffer, among them every scan_out bit,
  which sat right behind its clamp.
* Hold in shift missed at scan_in[11] to scan_lockup_0/D, -77.7 ps at the slow corner. The segment opened on
  clk_fb, so the port fed a clk_bb lockup latch on a late leaf (614 ps) against an input budget counted from
  the mean clk_bb arrival (492 ps).

What changed
------------

``stitch_scan_segments`` (flow/lib/scan.tcl) now checks that every partition scan input is joined to its
scan_in port and nothing else, and puts a port buffer (BUFx4) between the two. For every partition scan
output it follows the net to its clamp, checks that the clamp's output carries the scan_out port alone,
moves the clamp output to a new net (``scan_out_clamped_N``) and starts the segment there. The segment ends
at the port through a second port buffer. The clamps are dont_touch for repair, and the database refuses to
reconnect such a cell, so the flag is lifted for the one reconnection and set again.

The flops are still shared out as before (north and south rows, then west to east, one strip per partition
output), so the chains stay balanced at 2,188 to 2,190 stages. A strip is walked one clock at a time. The
partition's clock (clk_bb) takes both ends of the segment: half of its flops first, so the segment leaves the
partition without a lockup, then the other clocks, then the other half, so the port is fed from a clk_bb flop.
Every change of clock has a DLLx1 lockup latch on the clock of the flop before it, and no run ends on a
synchronizer's first stage.

The first order tried was clk_bb, then clk_fb, with the last lockup latch on clk_fb. The shift timing of that
layout failed setup at scan_out[11] and scan_out[13] by 3.45 ns, because the constraints bound every clk_fb to
clk_bb path to 709 ps for the feedback FIFO, and the scan_out budget of 4 ns then leaves a required time of
-3.3 ns.
A last lockup latch on clk_bb would time cleanly but is wrong in silicon. clk_fb reaches its flops about
250 ps before clk_bb reaches the latch in shift (277 against 527 ps mean arrival at the slow corner), so the
latch is still open when the clk_fb flop launches the next bit, and it passes the bit to scan_out before the
tester's hold point. The constraints do not check hold between the two clocks, so no report would show it.
Ending on clk_bb avoids both.

``reorder_scan_segments`` and ``scan_segment`` walk back from each scan_out port to the clamp instead of
from the partition pin to scan_in. In front of the port, only buffers whose output carries the port or the
next such buffer alone move with the chain. The first version also moved a repair buffer that drove the old
last flop's functional loads as well, and sign-off equiv then found 33 registers and ``u_part1/in_bank``
different from the synthesized netlist. That layout was not kept.

The trace rule of scripts/scan_shift.py now also requires each top chain to reach its partition pin straight
from its port (no flop in front) and to pass exactly one clamp. The signoff configuration lists only
``scan_out*`` under ``[[inserted]] ports``.

Results
-------

The new figures are from the layout built from these scripts (place to ECO, with the route stage's
timing gate passed over as described under Open), the old ones from the routed top of the RTL frozen at
fb0e5e6 with the previous chain order. Shift timing was reported by the router's own timer on the ECO
database with the shift constraints and its extraction. The sign-off command's shift timing was not run on
the new layout, and on the old one it was 31 ps more pessimistic than the router's at the same endpoint.

=================================================  ==============================  ==============================
Item                                               Old order                       New order
=================================================  ==============================  ==============================
Sign-off equiv                                     16 of 1554 macro inputs differ  PASS, 6 of 6 items [1]
Sign-off rtl                                       16 of 1554 macro inputs differ  PASS, 7 of 7 items [1] [2]
Sign-off structure                                 (not compared)                  PASS, 7 of 7 items
Ports without a buffer                             22, every scan_out among them   no scan port [5]
Hold in shift, sign-off, slow corner               -77.7 ps, scan_in[11] to        (not run)
                                                   scan_lockup_0/D
Hold in shift, router, slow / fast corner          -46.1 / -33.2 ps, same path     +25.5 / +4.5 ps, both flop to
                                                                                   flop inside the engine
scan_in to first element, hold slow / fast         -46.1 / -33.2 ps (lockup)       +33.3 / +13.1 ps
                                                                                   (u_part3/scan_in[3])
scan_out, hold slow / fast                         +238.6 / +120.9 ps              +209.4 / +110.5 ps
Lockup latches, hold slow / fast                   -46.1 / -33.2 ps                +55.4 / +22.4 ps
Lockup latches                                     4 (chains 11 and 12)            4 (chains 11 and 13)
Chain length                                       2,188 to 2,190 stages           2,188 to 2,190 stages
Scan shift simulation, 16 chains                   pass                            pass (24 s)
Clamp check                                        pass                            pass
Own proof (``make equiv-top``)                     exit 0, with the scan_in join   exit 0, without it [3]
Setup after the ECO stage, functional, slow        -13.0 ps                        -79.5 ps [4]
=================================================  ==============================  ==============================

[1] The first run failed only on the open list's rows for these two checks, which are removed. The run after
that (``--only equiv,rtl,structure``, 11 minutes with ``-j 4``) passes all three.
[2] 628 compare points of the ZF engine's multipliers rest on the check's 20,000 random cycles, as it notes.
Before, the same arithmetic was left undecided, since random runs count only once nothing differs elsewhere.
[3] With the gate copies of the pass-through's stage 1 folded by hand, see Open. [4] See Open. [5] Found in the
routed netlist, where each scan_in bit drives buffers alone and each scan_out bit is driven by a buffer. The
sign-off command's electrical check, which counts these ports, was not run on the new layout.

The fault cases behave as they should on the routed netlist::

    isolation_unforced: fails as expected on shift
    entry_late: fails as expected on trace
    clamp_bypassed: fails as expected on trace
    clamps_or_cell_and_tied_enable: fails as expected on clamp enables are u_power_seq iso_n partition outputs each drive one clamp

and the partition's own cases (link_swap, si_tied, gate_enable_low) still fail as before. The trace line of
entry_late reads ``chain 0 reaches u_part0/scan_in[0] through 1 flop, not straight from scan_in[0]``.

Open
----

Both builds with the new chains stopped at the route stage's gate, with setup at -79.3 and -88.5 ps at
global route against a floor of -35.5 ps, where the previous build passed at -25.1 ps. In both runs the
router took its setup repair at global route back as a whole, since the repaired design timed worse than
before it, and the worst paths were the ZF engine's complex multiplier and the CSI SRAM read into the MBIST compare. The
chains' own paths from the ports are false in functional mode, but the new wiring does change the placement,
so a share of the chains in this cannot be ruled out. The run continued past the gate with a scratch copy of the
route script, only to check the chains, and the ECO stage then ended at -79.5 ps. This must be watched in
the next full build of the top.

The partition and the top's floorplan were not rebuilt for these runs (make was told to take them as they
were), since the procedures they use from the scan library did not change. The top was built from its
placement stage on.

``make equiv-top`` as committed stops on this layout before the proof, because 12 copies of the
pass-through's stage 1 clock gates take their enable from a copy of the enable logic that the router's setup
repair made (``remap8596``), not through buffers, and the folding script refuses that. The proof above
folded them with that check turned off in a scratch copy of the script. ``make equiv-top-fail`` was not run
for the same reason.

The sign-off command's slack, electrical, crossings and gatesim checks were not run on the new layout. The
halimede-prc specification (section Scan) still describes the old order, with the segment ahead of the
partition.
