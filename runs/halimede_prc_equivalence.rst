halimede_prc: equivalence of the routed top
===========================================

The routed top (the ECO stage of the RTL frozen at fb0e5e6, 45,783 synthesized cells) is compared with the RTL
in two ways. The sign-off command's equiv and rtl checks compare the final DEF's netlist with the synthesized
netlist and with the RTL, in functional mode (scan_en and test_mode at 0). The project's own proof (``make equiv-top``)
compares the netlist written from the ECO database, without taps and fill, with the RTL. In both, the four
partitions and the two CSI SRAMs are boxes, compared at their pins.

Sign-off command, equiv and rtl
-------------------------------

Both checks stopped at once, because ``[[inserted]] ports`` named the partitions' scan inputs, and that key
takes top ports only::

    OPEN  rtl          0 of 1 items passed, 45 s
            error run: [[inserted]] ports: u_part*/scan_in* matches no port of the final netlist

With ``ports = ["scan_in*", "scan_out*"]`` both checks run to the end (12 min 17 s with ``-j 4``, while another
whole sign-off run shared the machine). Everything is proved except the 16 partition scan inputs::

    OPEN  equiv        5 of 6 items passed, 415 s
            fail macros: 16 of 1554 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ...
            note: 4 registers of the final netlist have no partner: scan_lockup_0, ..., scan_lockup_3
    OPEN  rtl          4 of 6 items passed, 724 s
            error registers: 630 of 15002 registers' next states are undecided, with differences elsewhere:
              u_zf_engine.u_elim.u_cmul.k1[16], ...
            fail macros: 16 of 1554 macro inputs differ from the RTL: u_part3/scan_in[0], ...

The 630 undecided registers are the engine's arithmetic: the complex multiplier's chunk products and sums
(476), the Gram unit's two multipliers and one of its pair bits (152), and two bits of the reciprocal's
remainder. In the rtl check these rest on random runs, but only once nothing differs elsewhere, so the scan
inputs block that too.

No true declaration covers the scan inputs. ``ports`` takes top ports, and ``hold`` would claim that the pins
stay at a constant in functional mode, while each of them carries the last flop of a top segment, a functional
register, whenever scan_en is 0. The partition reads the pin only in shift, but the command compares every
macro input. The fix belongs to the chains.

Proposed chain order
~~~~~~~~~~~~~~~~~~~~

Chain c should enter partition c div 4 at its own port and pass through the top segment after the partition's
clamped scan output::

    scan_in[c] -> u_part(c/4).scan_in[c%4] -> partition chain -> scan_out[c%4] -> u_gather clamp -> top segment -> scan_out[c]

The RTL of the top needs no change for this, since it already joins ``u_partN.scan_in`` to
``scan_in[4N+3:4N]`` and returns ``part_scan_out`` through the AND2 clamps of ``u_gather`` to ``scan_out``. The
change is in the scan library and its callers:

* ``stitch_scan_segments`` leaves each partition scan input on its port (and still stops if one is joined to
  anything else). For each partition scan output it follows the net to its clamp
  (``u_gather.part[p].scan_bit[k].u_clamp.u_and``), requires that the clamp's output net carries the
  ``scan_out`` port alone, moves the clamp output to a new net, starts the segment there and ends it at the port
  through a port buffer.
* The clock order in a segment is reversed: the partition's clock (clk_bb) first, so that the segment leaves the
  partition without a change of clock, then the other clocks with a lockup latch at each change. The scan ports
  are timed on clk_bb, so a segment that ends on another clock gets a last lockup latch on clk_bb before the
  port. The rule that a synchronizer's first stage never ends a run stays.
* ``reorder_scan_segments`` and ``scan_segment`` walk back from the ``scan_out`` port to the clamp instead of
  from the partition pin to the ``scan_in`` port. The calls in the top's placement and clock scripts and the
  chain rule of the scan shift trace ("each top chain enters its own partition chain") follow.

The sign-off configuration then lists only ``scan_out*`` as rewired, and the own proof no longer needs to join the
partition pins back in its netlist copy. Two further gains: the top segments can shift with the partitions
switched off, since the clamp then feeds them zeros, and ``scan_out`` gets the port buffer that the electrical
check asks for.

The own proof, equiv-top
------------------------

The committed job ended with no verdict, with and without the resets named. Two causes were found, and neither
needs the engine's arithmetic kept apart in synthesis:

1. The job reads the synthesis stages as hints, but the stage netlists instantiate ``prc_partition`` without
   defining it, so the proof left out every stage and worked unguided. This also hit the synthesized top's own
   proof. Each run now appends the reference's box modules to its copy of the stages.
2. The clock tree stage copies each clock gate whose flops span more than 40 um, one copy per 40 um column (250
   copies). With the copies allowed as such, the flops behind them stayed undecided in every setting that the
   top's job can take. The first list of open points held 1,023 flop bits of pass-through and corner-turn words,
   and for ``u_passthrough.stage[1].chain[0].data_q`` these were exactly the bits on the copies ``_column5`` and
   ``_column1``. Each copy takes the same clock, enable and test nets as its original, through buffers.

The netlist copy of the proof now gets each gate copy folded into its original. The script that does it stops
unless the copy's clock, enable and test pins come from the original's nets through buffers alone, so a copy on
a wrong enable cannot be hidden. The checker's own lines are quoted in Tools, section Equivalence.

=====================================================  ==========  =========================  ==============
Job (routed top against the RTL)                       Stages      Gate copies                Result
=====================================================  ==========  =========================  ==============
committed job, as run before                           left out    allowed as copies          no verdict
stages read                                            read        allowed as copies          no verdict [1]
stages read, gates as enables (or first tick unseen)   read        allowed as copies          no verdict [1]
stages read, reset mode, three resets named            read        allowed as copies          no verdict [2]
stages read, registers paired, RTL x strict            read        allowed as copies          exit 2, 75 s
copies folded, stages left out (2 threads)             left out    folded                     exit 2, 14 min
copies folded, stages read (2 threads)                 read        folded                     exit 0, 41 s
``make equiv-top`` as committed (4 threads)            read        folded                     exit 0, 33 s
=====================================================  ==========  =========================  ==============

[1] Stopped by us after 5 to 12 minutes, each with the same note of registers left unknown. [2] Stopped after 9
minutes of its budget with no verdict.

Both edits are needed. Without the stages, the folded netlist still had 36 registers unknown after 6 minutes
and ended with no relation found. The RTL check of the sign-off command leaves exactly the engine's multipliers
undecided, so these are taken to be the arithmetic that the stages guide.

The whole target takes 64 s when it synthesizes the stages again (the netlist matches the flow's byte for
byte) and 48 s when they stand. It writes the ECO netlist and proves it in 33 s with 1.6 GB. The synthesized top (``make equiv-top-synth``) now
proves in 33 s as well, and the partition's routed netlist (``make equiv-part``) still passes, in 56 s. That
fits CI easily.

Planted faults
~~~~~~~~~~~~~~

``make equiv-top-fail`` (2 min 9 s) applies two cases from ``tests/checks`` to the same netlist:

====================================================  =================================================
Case                                                  Outcome
====================================================  =================================================
copies of stage 1 chain 0's pass-through gate with    the folding stops at ``u_icg_column1``, whose
their enable tied high                                enable comes from 1'b1 and not from the original's
``u_zf_engine.u_elim.u_cmul.k1[20]`` with its data    not equivalent (exit 1), first difference at
pin tied low                                          ``u_part0.coef_data[127]``
====================================================  =================================================

Hierarchy in synthesis
----------------------

Before the causes were known the top was synthesized with the complex multiplier and the reciprocal kept as
their own modules, to prove them apart. The proof did not need it, so synthesis is unchanged and the top needs
no rebuild for equivalence. For the record (estimates of the synthesis timer, before layout):

=====================================  ========  =============  ===========  =============
Synthesis                              Cells     Area (um2)     WNS (ps)     TNS (ps)
=====================================  ========  =============  ===========  =============
flat, as in the flow                   45,783    67,828         -115.5       -24,938
both units built once, ports kept      45,684    67,783         -141.3       -28,298
both units built in place              46,164    67,832         -101.3       -22,726
=====================================  ========  =============  ===========  =============

Open
----

* The sign-off equiv and rtl checks stay open on the 16 partition scan inputs until the chains are reordered as
  proposed above. The rtl check's 630 arithmetic registers will then rest on random runs, which it notes.
* The own proof still joins the partitions' scan inputs back to their ports in its netlist copy, for the same
  reason. The shift path itself is covered by the scan shift simulation.
* The proof runs with the guard against new clock and reset pulses off (three clocks), so glitches and crossings
  are left to the sign-off crossing check, and x in the RTL (the coefficient writer's slice read past bit 383)
  may take any value.
* CI does not run ``equiv-top`` and ``equiv-top-fail`` yet.

On the closure layout
---------------------

With the partitions' scan_in pins on their ports (chain order of ``halimede_prc_scan_order.rst``) the proof
needs no join of those pins. On the final ECO stage (b3c6194) ``make equiv-top`` ends EQUIVALENT (exit 0) in
40 s, and ``make equiv-top-fail`` sees both planted faults fail; the sign-off command's equiv and rtl checks pass
on the same layout (``halimede_prc_signoff_final.rst``). A CI run from a clean clone ran both targets too.
