halimede_prc: one clock tree from the pin, a shift-mode ECO stage and the routed repair
=======================================================================================

The top's closure layout missed setup by 46.9 ps at sign-off (``halimede_prc_signoff_final.rst``) and clk_bb
insertion and skew over both levels (``halimede_prc_levels_final.rst``). This record reads the clock tree
behind both misses, replaces it, and follows the new layout through routing, two ECO stages and a partial
sign-off run. Every stage here ran with four threads from the closure RTL and the partition's signed-off views
(its layout rebuilt from an empty folder, ECO DEF sha256 4f7c320f..., the same as its passing run's).

The old tree
------------

The clock stage of the committed flow, rebuilt unchanged, gave -39.5 ps of setup (TNS -1,221 ps) and its
hold repair inserted 8,811 buffers (clock stage log, RSZ-0032). The worst path, from
``u_zf_engine.u_elim.u_cmul.y2[3]`` to ``k2_chunk[0][25]``, was launched at 632 ps and captured at 539 ps
(late and early derates): the launch flop hung behind a copied clock gate under four levels of the south-west
leaf tree, the capture flop behind another gate under two levels and a gated tree of four. The common path ended
at the leaf buffer, so 44.6 ps of pessimism came back and some 34 ps of real skew stayed against the path.

Late arrivals at the slow corner, with clock wires estimated as M5 (``clock.groups.txt``), by leaf of the hand-
built H-tree, from a timing session on the saved clock stage:

=========================  ======  ==============  ==========
leaf                       sinks   late arrival    depth
=========================  ======  ==============  ==========
north-east                 664     582-606 ps      6-7
north-west                 2,885   599-659 ps      7-9
south-west                 7,249   599-668 ps      6-8
south-east                 3,918   645-758 ps      6-10
=========================  ======  ==============  ==========

(That session estimated clock wires with the platform's figure, so its arrivals run about 70 ps over the clock
stage's own report; the order and the spread are what count here.) Each leaf's tree was balanced to itself
alone, against the gated branches and the partition's insertion arcs under it, and nothing balanced the leaves
to each other: the south-east leaf ended 150 ps later than the north-east one. The clock stage's own report gave
the top's registers 516.4-685.5 ps, the partitions' registers 515.7-654.9 ps, and 169.8 ps of spread over both
levels.

Tries on the clock stage
------------------------

Each try started from the same placement and ran the rest of the clock script unchanged.

=====================================================  ========  ============  ===========  ===================
Try                                                    Setup     Hold buffers  Spread [1]   Note
=====================================================  ========  ============  ===========  ===================
committed: H-tree, gated trees, then one per leaf      -39.5     8,811         169.8 ps
the tree evened out after the build (repair tool)      (same)    (same)        158.4 ps     changed no cell
one tree from the H-tree's root, gated trees first     -33.1     5,001         70.6 ps
one build from each clock's pin (the stock tree)       +12.4     2,460         45.8 ps      kept
=====================================================  ========  ============  ===========  ===================

[1] Late arrival at the slow corner over the registers of both levels, the partitions' counted from their pins
with the insertion arcs of their slow view.

The stock build balances the branches behind every clock gate against the rest of the tree and each partition
pin against the top's registers by the partition's insertion arcs. Its four partition pins arrive at
320.3-324.2 ps (the H-tree's at 322.5-461.8), the partitions' registers at 513.4-517.3 ps, the top's at
500.1-545.8 ps. The trunk over ``u_part2`` is the port's own wire to the first buffer in the spine, as before.

The try went on through routing and the ECO stage of the committed flow: +1.8 ps at global route, +7.5 ps and
+1.4 ps hold after detailed routing with no router violation, and the same after the ECO stage, with 61,780
placed cells against 72,673.

The flow with the new tree
--------------------------

``clock.tcl`` now builds the stock tree. The same commit moves the driver side of each output port buffer to the
new net at the source (``add_port_buffers``), so the port keeps its net's name, and the ECO stage no longer
renames nets. The route stage's window is back at its default of 5% of the period.

The new net names changed the placer's draw. The complex multiplier's chunk sums then came out 23.4 ps short at
placement (ideal clocks), against +21.8 ps before, and the layout reached:

============================  ==========  ==========  =========  ==========
Stage                         Setup WNS   Setup TNS   Hold WNS   Cells
============================  ==========  ==========  =========  ==========
placement                     -23.4 ps                +5.6 ps    (ideal clocks)
clock tree                    +8.2 ps     0           +6.6 ps    58,974
global route                  -35.1 ps                +9.1 ps    (window -35.45 ps)
detailed route                -12.9 ps                +4.8 ps    61,387
ECO, incremental round        -12.6 ps    -34.4 ps    +3.6 ps    61,532
============================  ==========  ==========  =========  ==========

A partial sign-off run (``--only slack,electrical,clocks``) on that layout read setup -4.9 ps at SS in func and
bypass (one endpoint, ``u_cmul.k3_chunk[1][6]`` to ``k3[34]``), the electrical class clean (the pending slew row
then failed for want of a miss), and a new miss in shift mode: trst_n to tdo, -192.4 ps.

Shift mode
----------

With test_mode at 1 the TAP's reset synchronizer passes trst_n through its bypass gate into the TAP's reset tree,
and one leaf of that tree drives tdo's last gate. The constraints bound the raw resets at one shift period
(10 ns) and tdo has an output delay of 9 ns, which leaves 1 ns; the path took 1.19 ns through a string of
buffers that repair in func mode, where test_mode is 0, never sees. The new stage ``shift_eco.tcl`` runs between
routing and the func ECO: it times the routed design with the shift constraints and repairs the ends that fail
there, with every cell and net outside their fan-in cones held by ``set_dont_touch``. Repair of the whole design
in shift mode had spent the period's slack elsewhere (1,249 buffers for the one end, among them chains of 14 on
the CSI SRAMs' read data) and took func setup to -204 ps. Confined to the cone it inserted 12 buffers and resized
two cells: shift setup -229.7 to +54.5 ps in the flow's own timing. The marks are lifted again before the stage
saves, since the database keeps them.

The routed repair
-----------------

The ECO stage now sources ``tools/hooks/routed_repair.tcl`` (the router's own routed repair, which repairs on
extracted wires, routes and extracts again after each round and undoes a round that loses) and keeps the
incremental round of OpenROAD commands as the stand-in where no hook is named. On the same routed database:

==================================  ==========  =========  ========  ==========
ECO                                 Setup WNS   Hold WNS   Cells     Router
==================================  ==========  =========  ========  ==========
incremental round                   -12.6 ps    +3.6 ps    61,532    0
routed repair, margins 3 and 5 ps   +3.5 ps     +5.1 ps    61,867    0
==================================  ==========  =========  ========  ==========

The whole top, from the floorplan to GDS, took 4 minutes 11 seconds on four threads.

A partial sign-off run (``--only slack,electrical,clocks,sdc,exceptions``) on this layout: setup +9.4 ps at SS
and hold +5.1 ps at FF in every mode, trst_n to tdo met in shift mode, sdc 31 of 31 and exceptions 3 of 3, no
electrical miss; the clocks class still failed its slew at TT, 81.6 ps against 60 ps on three register clock
pins (``u_gather.part[0].done_q`` the worst).

Clock slew at the SRAMs' nets
-----------------------------

The three pins shared one last-level clk_bb net with the clock pin of ``u_csi_store.u_csi_lo.u_macro``, which
the clock stage hangs on the nearest such net: its driver stood about 100 um from the SRAM's pin, and the edge
at the net's registers was 117-126 ps at SS in the flow's timing. A BUFx8 at each SRAM's clock pin, driving the
SRAM alone, took that net to 38-39 ps. Put in at the clock stage, the two buffers moved the estimates enough
that global route read -49.7 ps (``u_elim.select_base`` into ``u_round.minuend_re``), beyond the route stage's
gate, with the clock stage itself at +10.0 ps. They are therefore an incremental edit at the start of the ECO
stage, on the routed design, with only the touched nets routed again. The ECO stage then ended at +3.5 ps and
+5.1 ps with no router violation (61,907 placed cells), and a partial sign-off run (``--only
slack,electrical,clocks``) read setup +9.4 ps and hold +3.8 ps in every mode, no electrical miss and no clock
slew miss (33 of 34 items; the one left was the pending row, which is removed).

The whole sign-off runs of both levels from a clean checkout of the commit that closes these rows are recorded
in ``halimede_prc_release.rst``.
