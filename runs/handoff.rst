Hand-off: the views collected from a live build, and the UPF read back
======================================================================

``make handoff`` gathers what chip integration receives into ``build/handoff``, with a manifest of every file,
its sha256 and its source. It ran with ``HANDOFF_BUILD`` on the build folder of the main checkout while that
folder's own sign-off runs were going on, so that nothing had to be rebuilt here, and the UPF was read back
in scratch sessions. The excerpts below give paths relative to the repository.

Collecting from the main build
------------------------------

The first try stopped before it copied anything, because a new whole run of the partition had just emptied its
sign-off folder::

    missing in build:
      build/signoff/prc_partition/report.json

The next try waited until both levels had a report. It took 16 s for 211 files (875 MB), and the target closed
with::

    # sign-off prc_partition: SIGNOFF PASS, report build/signoff/prc_partition/report.json of 2026-12-21 22:24 UTC
    # sign-off halimede_prc: SIGNOFF FAIL, report build/signoff/halimede_prc/report.json of 2026-12-21 21:38 UTC
    hand-off in build/handoff: 211 files in manifest.tsv

=======================================  ==============================================================
Files                                    Source in the build folder
=======================================  ==============================================================
GDS of each level                        ``prc_partition/final``, ``halimede_prc/final``
partition LEF and Liberty (3 corners)    ``prc_partition/views``
netlists, with and without supplies      ``signoff/NAME/layout/final.v``, ``final.pg.v``
SPEF, slow, typical and fast             ``signoff/NAME/parasitics/SS.spef``, ``TT.spef``, ``FF.spef``
sign-off reports (91 and 95 files)       ``signoff/NAME``: report.json, ``*.rpt``, effective SDCs,
                                         violation, coverage, crossing and mutant lists
mode SDCs and common.sdc, UPF            the checkout (see below)
=======================================  ==============================================================

The manifest's last column compares each copied file with the inputs that a level's report lists:

==========================================  ==============  ====================================================
File                                        Judged by       Result
==========================================  ==============  ====================================================
partition GDS                               both levels     same
partition LEF and Liberty                   top             same
partition SDCs (func, bypass, shift)        partition       same
top GDS                                     top             other: rebuilt at 22:12, after the top's run began
top SDCs, func and bypass                   top             other: taken from this checkout, whose constraints
                                                            were older than the main checkout's
top SDC, shift                              top             same
==========================================  ==============  ====================================================

The top's GDS is a fact of a build that goes on while its runs are judged, and the manifest shows it. The SDCs
were the target's fault: sign-off judged the constraints of the checkout that owns the build folder, and the target took
those of the checkout it ran in. The target now takes the constraints and the UPF from the build folder's
checkout (``HANDOFF_CHECKOUT``, by default the folder that holds ``build``), and it prints every file whose
content differs from the one sign-off judged.

After the fix the target ran again once the top's next whole run had finished (SIGNOFF FAIL, open on setup).
It took 18 s, and every file that a report lists is the one that the report judged::

    # constraints and UPF from the checkout . at d0bdd9a92664, with uncommitted changes
    # sign-off prc_partition: SIGNOFF PASS, report build/signoff/prc_partition/report.json of 2026-12-21 22:24 UTC
    # sign-off halimede_prc: SIGNOFF FAIL, report build/signoff/halimede_prc/report.json of 2026-12-21 23:59 UTC
    hand-off in build/handoff: 213 files in manifest.tsv

=====================================  =================  =================
Figure                                 first run          after the fix
=====================================  =================  =================
files, size                            211, 875 MB        213, 869 MB
files listed among a report's inputs   12                 12
of those, other than judged            3                  0
=====================================  =================  =================

The main checkout had taken these changes in by then, so that hand-off carries the UPF described below.

Reading the views back
----------------------

Both levels' views were read in OpenROAD at the slow corner from ``build/handoff`` alone (LEF, netlist, SPEF
and a mode's SDC with its ``common.sdc``, and at the top the partition's slow Liberty and LEF), the partition
in each mode and the top in func. Every SDC reads. The drivers without parasitics drive nothing: 25 full-adder
carry outputs in the partition, and at the top 105 carry and sum outputs, two other unused outputs and the
framing inputs of streams 1 to 3, which the ingress does not read. At the top in func, the inputs and the
output without a port delay are the resets, the power handshake and pwr_off_req, which the SDC bounds with a
maximum delay instead, and the 16 unconstrained endpoints are the partitions' scan_in pins, false in that mode.

In the partition's shift mode the plain session reports 7,632 unconstrained endpoints (4,630 SI pins, 2,904 D
pins, 96 out_data and 2 scan_out ports), where sign-off's endpoint check reports none. For one of those SI pins
it finds no path at all, although the launching flop is clocked through a clock gate whose SE pin is at 1. Why
has not been found. The effective SDCs of the sign-off reports give times in ns, so a session that reads the
ASAP7 libraries first (ps) needs ``set_cmd_units -time ns`` before them, which the integration notes now say.

Not run: the target in its own build folder, which would start a whole sign-off run of each level. A dry run
(``make -n handoff``) lists the chain in order: partition synthesis, its layout stages, GDS and the three views,
its sign-off run, then the top's synthesis, layout stages, GDS and sign-off run, then the copies and the
manifest. Only the top's functional mode was read back.

UPF
---

The UPF named the RTL module ``prc_clamp`` as a library cell of the isolation strategy
(``use_interface_cell ... -lib_cells {prc_clamp}``). No library holds such a cell, yet both readers below took
the line without a word, so the clamps were never tied to the strategy. The UPF now declares the AND2 cell
inside each of the 412 clamps, with the partition pin that it clamps, in ``set_isolation prc_iso -update
-instance``. The strategy keeps its supply-set form. The declaration comes last, after the input and level
shifter strategies, so that a reader without ``-instance`` has read everything else when it stops.

Nothing in the flow or the sign-off command reads the UPF, so it was read on the top's synthesized netlist of
the closure RTL (46,651 cells), once with the router and once with OpenROAD. Both run ``read_upf`` as a Tcl
script that stops at the first error, so each command was run on its own to find every one that is refused.
OpenROAD knows none of the supply network::

    [ERROR STA-0562] create_power_domain -include_scope is not a known keyword or flag.
    invalid command name "create_supply_port"
    [ERROR STA-0562] set_isolation -isolation_supply_set is not a known keyword or flag.

=======================================  ==========  ===================================================
Reader                                   before      after
=======================================  ==========  ===================================================
the router, commands accepted            27 of 27    28 of 29, the same command without ``-instance``
                                                     accepted
OpenROAD, commands accepted              3 of 27     4 of 29
clamp cells tied to the strategy         none        412
=======================================  ==========  ===================================================

The clamp list was then checked against the same netlist, where the RTL name
``u_gather/part[p]/data_bit[i]/u_clamp/u_and`` is the flat cell ``u_gather.part[p].data_bit[i].u_clamp.u_and``.
Each of the 412 pairs names an AND2x2_ASAP7_75t_R whose A pin is on the named partition pin. The four
partitions have exactly 412 output pins, and each drives that one cell pin and nothing else. Every B pin is on
one of two buffered copies of a NAND2 of ``u_power_seq.iso_n_q`` (QN) and the inverted test_mode, which is
``iso_n = iso_n_q | test_mode`` as in the RTL.

Not checked: neither installed reader implements ``-instance``, so no tool has read the declaration itself, and
OpenROAD checks none of the supply ports, nets, sets or power states. The RTL names were checked only through
their flat forms in the netlist. The sign-off command does not judge UPF.

Release 1.3
-----------

``make handoff`` ran in the clean clone of 2e0f98d after its ``make signoff`` had finished, and rebuilt nothing:
213 files in ``manifest.tsv`` (819 MB), with the partition's new GDS, LEF, Liberty views, netlists and SPEF::

    # constraints and UPF from the checkout /var/cache/halimede-prc/rel13 at 2e0f98d46a02, with uncommitted changes
    # sign-off prc_partition: SIGNOFF PASS, report build/signoff/prc_partition/report.json of 2026-12-23 07:52 UTC
    # sign-off halimede_prc: SIGNOFF PASS, report build/signoff/halimede_prc/report.json of 2026-12-23 09:26 UTC
    hand-off in build/handoff: 213 files in manifest.tsv

The uncommitted changes in that clone were ``runs/signoff.csv``, which the runs' ``--record`` writes, and the
layout pictures; no constraint or UPF file. Every file that a report lists is the one it judged ("same"); the
partition LEF (SHA-256 47ee58c1...) equals release 1.2's.

Release 1.4
-----------

``make handoff`` ran in the clean clone of 9708a32, moved to 837c2fb (check scripts and records only), after
its ``make signoff`` had finished, and rebuilt nothing: 215 files in ``manifest.tsv``, the 213 of release 1.3's set
and a spare-cell map per level (``prc_partition/prc_partition_spares.csv``, 448 cells, and
``halimede_prc/halimede_prc_spares.csv``, 1,092 cells), each generated from the final DEF that the level's
sign-off run judged, whose SHA-256 its first line names::

    # sign-off prc_partition: SIGNOFF PASS, report build/signoff/prc_partition/report.json of 2026-12-23 18:06 UTC
    # sign-off halimede_prc: SIGNOFF PASS, report build/signoff/halimede_prc/report.json of 2026-12-23 19:41 UTC
    hand-off in build/handoff: 215 files in manifest.tsv

The partition LEF (SHA-256 47ee58c1...) equals release 1.3's byte for byte.
