==============================
halimede-prc integration notes
==============================

halimede-prc is the MU-MIMO transmit precoder of the 802.11ay access-point baseband, a hard block of
357.70 x 386.91 um in ASAP7 for 1.41 GHz at the slow corner. It takes four streams from the FFT blocks on
its west edge and hands four chains to the IFFT blocks on its east edge. Inside, the always-on top level
(``halimede_prc``, on VDD) drives four copies of one hardened partition (``prc_partition``, on the switched
rail VDD_PRC), placed 2x2 about a horizontal spine. The chip's power controller switches VDD_PRC, and the
block isolates the partitions itself. What the ports do is given in the interface specification.

The RTL is the one frozen at commit fb0e5e6 with the three changes that the top's first sign-off run called
for (specification, section Function). Both levels are signed off on it from one clean build (record
``runs/halimede_prc_release.rst``, release 1.0).

Release 1.1 adds a transmit mute per chain, set by the configuration register CHAIN_MUTE at address 0x04
(interface specification, sections Chain presentation and Configuration registers). It is made as an ECO on
the routed top of release 1.0 and changes no port, pin, clock, supply or port budget, so the rules below stay
as they are. A host that wrote address 0x04 to provoke an fb error must now use an address from 0x05 to 0xFF.


Hand-off views
==============

``make handoff`` builds the views below into ``build/handoff`` from a clean checkout, through synthesis, layout,
views and the whole sign-off run of each level, which takes most of the time (the top's run on the frozen
RTL's layout took 2 h 42 min, ``runs/halimede_prc_signoff_frozen.rst``). ``make handoff HANDOFF_BUILD=DIR``
collects the views from another build folder instead, with the constraints and the UPF of the checkout that
holds it. It only reads there, and lists whatever is missing. ``manifest.tsv`` lists every file with its
sha256, its size and its source, the verdict of each level's sign-off run, and whether that run judged the
same file.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - file
     - content
   * - ``prc_partition/prc_partition.gds``
     - the routed partition
   * - ``prc_partition/prc_partition.lef``
     - abstract with signal pins, obstructions and the VDD and VSS pins
   * - ``prc_partition/prc_partition_{slow,typical,fast}.lib``
     - timing models at the three corners
   * - ``prc_partition/prc_partition.v``, ``prc_partition.pg.v``
     - netlist of the sign-off run, without and with supply pins
   * - ``prc_partition/prc_partition_{slow,typical,fast}.spef``
     - parasitics of the sign-off run
   * - ``prc_partition/sdc/``
     - ``func.sdc``, ``bypass.sdc``, ``shift.sdc`` and the ``common.sdc`` they source
   * - ``prc_partition/signoff/``
     - the sign-off report (``report.json``), the timing, routing and DRC reports, and the effective SDC of
       each mode and corner
   * - ``halimede_prc/halimede_prc.gds``
     - the routed top with the four partitions merged
   * - ``halimede_prc/halimede_prc.v``, ``halimede_prc.pg.v``
     - netlist of the sign-off run, without and with supply pins
   * - ``halimede_prc/halimede_prc_{slow,typical,fast}.spef``
     - parasitics of the sign-off run, top nets only
   * - ``halimede_prc/sdc/``, ``halimede_prc/signoff/``
     - as for the partition
   * - ``halimede_prc/halimede_prc.upf``
     - the power intent
   * - ``prc_partition/prc_partition_spares.csv``, ``halimede_prc/halimede_prc_spares.csv``
     - the spare cells of each level (section Spare cells and metal-only ECOs)

The netlists and parasitics are those that each level's sign-off run wrote from the final layout, so they
are exactly what its report describes. The kit has one RC set, so the three SPEF files of a level hold the
same extraction. The top's netlist instantiates ``prc_partition`` four times. The block can be timed at chip
level with the top's netlist and SPEF and the partition's Liberty, or flat, with the partition's netlist
and SPEF read under each of ``u_part0`` to ``u_part3`` (``read_spef -path``).


Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - net
     - state
     - feeds
   * - VDD
     - always on, 0.63 V (SS)
     - the top, including the two CSI SRAMs
   * - VDD_PRC
     - switched by the chip
     - the VDD pins of the four partitions
   * - VSS
     - always on
     - both, joined in metal

Both rails run at the same voltage, so no level shifters are needed. The block has no power switch, since the
kit has none.

The block is fed through bumps at 50 um pitch on its M9 straps, with a footprint of 16 um. The grid stage
places them, and ``signoff/halimede_prc.power.toml`` holds the points that sign-off feeds. Positions are the
bump centres in um from the lower left corner of the die. The power sites over the channel between the
partitions (x = 178.848 um) are VDD_PRC, because their pads overlap the partitions on both sides.

===========  ========  ========  ========  ========  ========  ========  ========
y \\ x        28.848    78.848    128.848   178.848   228.848   278.848   328.848
===========  ========  ========  ========  ========  ========  ========  ========
368.455      VSS       VDD_PRC   VSS       VDD_PRC   VSS       VDD_PRC   VSS
318.455      VDD_PRC   VSS       VDD_PRC   VSS       VDD_PRC   VSS       VDD_PRC
268.455      VSS       VDD_PRC   VSS       VDD_PRC   VSS       VDD_PRC   VSS
218.455      VDD       VSS       VDD       VSS       VDD       VSS       VDD
168.455      VSS       VDD       VSS       VDD       VSS       VDD       VSS
118.455      VDD_PRC   VSS       VDD_PRC   VSS       VDD_PRC   VSS       VDD_PRC
68.455       VSS       VDD_PRC   VSS       VDD_PRC   VSS       VDD_PRC   VSS
18.455       VDD_PRC   VSS       VDD_PRC   VSS       VDD_PRC   VSS       VDD_PRC
===========  ========  ========  ========  ========  ========  ========  ========

That is 7 bumps for VDD, 21 for VDD_PRC and 28 for VSS. The rows at y = 168.455 and 218.455 um lie over the
spine, the others over the partitions. The drop inside the block was budgeted for exactly these feed points.

The specification allows 3% static drop at 1.25 times the peak-workload power, which is 2.4% at the
workload's own power, shared as 2.0% for the top (bumps to partition pins) and 0.4% for the partition. The
chip's own drop up to the bumps comes on top of these.

=====================================  =========================================  ==========================================
case                                   result                                     record
=====================================  =========================================  ==========================================
partition, workload (65.0 mW)          0.22% VDD_PRC, 0.21% VSS                   ``prc_partition_signoff.rst``
top, partitions on, workload           within 2.0% on every rail, final layout    ``halimede_prc_signoff_final.rst``
top, partitions off, bypass traffic    0.80% VDD, 0.78% VSS, final layout         ``halimede_prc_signoff_fault_runs.rst``
=====================================  =========================================  ==========================================


Pins and layers
===============

=====  ==========================================================  =======  ================
edge   signals                                                     pins     layers
=====  ==========================================================  =======  ================
west   streams 0 to 3 (data, valid, first, last, kind) and ready   408      M4, M6
east   chains 0 to 3 (data, valid, first, last, kind) and ready    408      M4, M6
south  feedback, TAP, power handshake, resets, scan and test       81       M5
south  clk_bb, 12 um from the west corner                          1        M7
=====  ==========================================================  =======  ================

The west and east pins lie within the spine's height (y = 135.38 to 251.53 um), grouped by stream and chain.
The south pins other than clk_bb lie under the vertical channel between the partitions
(x = 174.56 to 183.03 um). The exact pin positions are those of the pin shapes in the top's GDS. The top
routes on M1 to M7 and crosses the partitions only on M7, and M8 and M9 carry the power mesh over the whole
outline, so the chip has no routing layer across the block.


Clocks and resets
=================

======  ======================  ========  ================================================
clock   pin                     period    domain
======  ======================  ========  ================================================
clk_bb  south, M7, x = 12 um    709 ps    everything but the two below
clk_fb  south                   2.0 ns    feedback front end and the FIFO entries
tck     south                   20 ns     TAP and its data registers
======  ======================  ========  ================================================

The three clocks are asynchronous to each other. clk_bb enters at the southwest corner, the point farthest from
the northeast partition; the pin's wire runs north on M7 over ``u_part2`` to one tree in the spine, which
reaches the top's registers and the four partition pins. Its insertion from the pin to any register or SRAM
clock pin of either level must stay within 650 ps, with at most 120 ps of skew over both levels. The
partition's own tree adds a mean of 189 ps with 17 ps of skew inside it (``runs/prc_partition_signoff.rst``),
and the partition's timing models carry that insertion in their arcs, which the top's tree balances against.
The README gives the flat figures over both levels with their run.
clk_fb and tck have short trees near their pins, whose insertion no run records.

The port budgets (interface specification, section Port budgets) count from the mean clk_bb arrival at the
block's own registers, not from the clk_bb pin. The SDC states this with a reference pin on each input and
output delay. The chip's clock tree must therefore reach the registers of the FFT and IFFT blocks that face
these ports with about the same insertion as the block's registers.

rst_bb_n, rst_fb_n and trst_n are active low and may be asserted asynchronously. Each passes a synchronizer of
its own clock. rst_bb_n and rst_fb_n take effect only while their clocks run. trst_n puts the TAP in
Test-Logic-Reset and clears the MBIST run bit at once, so a board that does not use the TAP may hold trst_n low
with tck stopped.


Power sequencing
================

The chip's power controller and the block exchange four levels: pwr_sleep, pwr_good and pwr_off_ack into the
block (each synchronized inside, so a level must last at least three clk_bb cycles) and pwr_off_req out of it,
a clk_bb register. To switch the partitions off, the controller raises pwr_sleep. The block routes new blocks
to the pass-through path, drains the partitions, clamps their outputs and raises pwr_off_req. The controller
then lowers pwr_good, switches VDD_PRC off and raises pwr_off_ack. To switch them on again, it lowers
pwr_sleep, waits for pwr_off_req to fall, lowers pwr_off_ack, switches the rail on and raises pwr_good once
the rail is within its limits. The block then holds the partitions in reset, reloads their precoders from
the retained CSI (33,895 clk_bb cycles, about 24 us) and only then releases the clamps. Whenever pwr_good
falls outside a power-down, the block clamps the partitions and runs the power-up again. This covers a
controller that answers a pwr_off_req after rst_bb_n has withdrawn it, so the controller may finish such an
answer at any time. The waveform, the rules that the controller must keep and those that the block
guarantees are in the interface specification, section Power handshake.

While VDD_PRC is off, the top passes stream k to chain k at one beat per cycle. The partitions' outputs are
clamped inside the block, so the chip needs no isolation on the block's ports.

Power intent
------------

``upf/halimede_prc.upf`` states two domains, PD_TOP (the top, on VDD) and PD_PRC (``u_part0`` to ``u_part3``,
on VDD_PRC), the supply ports VDD, VDD_PRC and VSS, one supply set per rail, the states of both rails, and the
isolation strategy ``prc_iso`` on the outputs of PD_PRC. The strategy clamps to 0 from the always-on supply
set and is enabled by ``u_power_seq/iso_n``, active low, which is a register of the power sequencer ORed with
test_mode. Its isolation cells are the 412 clamps that the top's RTL places on every partition output bit,
one AND2x2_ASAP7_75t_R each, which the UPF names with the partition pin that each one clamps. Nothing is
inserted from the UPF.

The UPF uses the RTL hierarchy. The gate netlists are flat, so a clamp named
``u_gather/part[2]/scan_bit[1]/u_clamp/u_and`` in the UPF is the cell ``u_gather.part[2].scan_bit[1].u_clamp.u_and``
in ``halimede_prc.v``, and ``iso_n`` has no name of its own there.


Timing models and estimates
===========================

The partition's Liberty views are written from its routed database, one corner per session, from the
partition's SDC without the port drivers, because the top drives those pins itself. The top has no Liberty view
or LEF abstract of its own. Each level's SDC sources ``/opt/signoff/sdc.tcl``, a Tcl file of the sign-off
command that finds the reference pin for the port budgets. Where that file is not installed, the effective SDCs
under ``signoff/timing/MODE/CORNER/`` give the same constraints with the reference pins resolved. Note that
they give times in ns, while the project's SDCs and the cell libraries use ps, so a session that reads them
with the cell libraries first needs ``set_cmd_units -time ns``.

The SRAMs are the flow platform's abstract memories (``fakeram_256x128`` in the partition, ``fakeram7_256x256`` at the
top), whose Liberty views are typical only. Their delays get a derate of 10% instead of 5% at every corner, and
every figure on a path into or out of an SRAM is an estimate. Their power is counted at 4 mW and 6 mW each.

==================================  ========  ==================================
figure                              value     record
==================================  ========  ==================================
partition setup slack, slow         +18.3 ps  ``prc_partition_signoff_final.rst``
partition hold slack, fast          +4.3 ps   ``prc_partition_signoff_final.rst``
partition power, workload, typical  65.0 mW   ``prc_partition_signoff_pass.rst``
==================================  ========  ==================================

The partition's slacks cover the paths into and out of its SRAMs, and those paths are estimates. The partition
boundary is registered on both sides, so the Liberty arcs of the partition pins begin or end at registers and
no arc passes through an SRAM. The top's paths into and out of the CSI SRAMs are estimates in the same way.


Test access
===========

The block has its own IEEE 1149.1 TAP on the south edge, with a 4-bit instruction register and no
boundary-scan register. It holds IDCODE, MBIST, STATUS and BYPASS, described in the interface specification,
section TAP. tdo is 0 outside Shift-IR and Shift-DR and has no output enable, which the chip adds if it needs
one. The IDCODE manufacturer field is 0 and must be set at chip integration.

Both levels are full scan with 16 chains at the top, shifted at 100 MHz with clk_bb and clk_fb at 10 ns and tck
at 20 ns. Chain c enters chain c mod 4 of partition c div 4 straight from scan_in[c], leaves it through that
partition's clamp and runs through a segment of top flops to scan_out[c]. A segment starts and ends on clk_bb
flops, with its clk_fb flops between two lockup latches. The TAP and the reset synchronizers stay off the
chains. scan_en and test_mode are not registered. test_mode = 1 holds isolation off, keeps pwr_off_req at 0,
releases the partition reset and bypasses every reset synchronizer. VDD_PRC must therefore be on whenever
test_mode is 1, because the open clamps would otherwise pass the unknown outputs of the unpowered partitions
into the top (``runs/halimede_prc_netlist_sims.rst``). The chain order and lengths are in
``runs/halimede_prc_scan_order.rst``.

Memory BIST of all 26 SRAMs runs March C- through the TAP's MBIST register, in about 2,570 clk_bb cycles, and
reports done and fail for each partition and for the CSI store. A test starts only while the power sequencer
is on. During it the host keeps the streams idle, the feedback port quiet and the engine idle, and makes no
sleep request (specification, section Memory BIST). Afterwards every SRAM holds zeros, so the host must write
all 256 CSI records again and send a compute command.


Spare cells and metal-only ECOs
===============================

From release 1.4 both levels carry groups of unused cells, so that a logic fix found after tapeout can be made
in the metal and via layers alone. Every group holds the same mix in two abutting rows, with two tie cells of
its own. The specification, section Spare cells, gives the count of each kind in a group and the reason for
it.

======  ==========================  =============================================
kind    cell                        pins at rest
======  ==========================  =============================================
sdff    SDFHx1_ASAP7_75t_L          CLK, D, SE and SI low
rsff    DFFASRHQNx1_ASAP7_75t_L     CLK and D low, RESETN and SETN high
icg     ICGx1_ASAP7_75t_R           CLK, ENA and SE low
inv     INVx2_ASAP7_75t_R           inputs low
buf     BUFx4_ASAP7_75t_R           inputs low
nand2   NAND2x1_ASAP7_75t_R         inputs low
nor2    NOR2x1_ASAP7_75t_R          inputs low
aoi22   AOI22x1_ASAP7_75t_R         inputs low
oai22   OAI22x1_ASAP7_75t_R         inputs low
ao22    AO22x1_ASAP7_75t_R          inputs low
xor2    XOR2x2_ASAP7_75t_R          inputs low
tielo   TIELOx1_ASAP7_75t_R         L drives the group's low net
tiehi   TIEHIx1_ASAP7_75t_R         H drives the group's high net
======  ==========================  =============================================

A spare is named spare_g<NNN>_<kind>_<n> (``spare_g012_nand2_1``), the tie cells spare_g<NNN>_tielo and
spare_g<NNN>_tiehi, and their nets spare_g<NNN>_lo and spare_g<NNN>_hi, so ``get_cells spare_*`` finds all
of them. Every input sits on its group's tie net, no output has a net, and every spare and tie cell is FIXED.
The flow keeps them out of sizing, buffering and hold repair, and places fillers round them. The groups stand
on a staggered grid over the rows, with a radius of 19 um in the partition and 22 um at the top, where they all
lie in the spine and keep clear of the clamp regions (returns_0 to returns_3). make design-figures checks on
each level's final DEF that every standard cell lies within 25 um of a spare of every kind (along x plus along
y, between cell origins) and that the spares take 0.8% to 2% of the level's standard-cell area.

The clock pins of the spare flops and of the spare clock gate are tied low, and the spare flops are not in
the scan chains. They never switch and take no clock, so the release's clock plan and its scan chains are
the same as without them. A spare sdff that an ECO uses takes its clock from the nearest leaf net of the same clock
and joins the chain of a neighbour on that leaf, so that the chain test covers it. A used rsff stays off the
chains, as the design's reset synchronizers do. A used clock gate gets its SE pin on the net that drives SE of
the design's gates. The new clock and data paths are then timed at both corners in every mode, hold at the
fast corner included, before the fix is accepted.

Spare map
---------

``make handoff`` writes one map per level into the hand-off, ``prc_partition/prc_partition_spares.csv`` and
``halimede_prc/halimede_prc_spares.csv``, from the final DEF that the level's sign-off run judged. Its first
line names the script, the DEF and the DEF's sha256, and the manifest lists that DEF as the map's source. Each
spare and tie cell has one line.

=================================  ==========================================================================
column                             content
=================================  ==========================================================================
instance, kind, master, group      the cell, as named above
x_um, y_um, orientation            the lower left corner and orientation in the DEF
low_pins, low_net, low_tie         the inputs on the group's low net, that net and its TIELO cell
high_pins, high_net, high_tie      the same for the high net (RESETN and SETN of the rsff)
other_pins                         any pin that is on another net or on none, as PIN=NET (empty while unused)
=================================  ==========================================================================

A tie cell's own line gives the net it drives. A fix in the partition changes all four copies, since the top
places one partition layout four times. A fix in the top's logic uses the top's spares, which are on VDD.

Using a spare
-------------

An ECO starts from the level's final routed database and moves no cell. For each spare that it uses, it
lifts the inputs that the fix needs off the tie net and connects them to their new nets, and connects the
output to the net that the spare is to drive, after taking the old driver off that net. Inputs that the fix
does not need stay tied. The spares and their tie nets are dont_touch in the database, so the edit lifts the
mark on each spare that it uses and on its tie net first. The routing then follows the flow's own ECO stage:

1. ``global_route -start_incremental``
2. ``odb::dbWire_destroy`` on every net that gained or lost a pin, the tie nets included
3. ``global_route -end_incremental``
4. ``detailed_route -bottom_routing_layer M2 -top_routing_layer M6`` in the partition (``M7`` at the top)

No placement or fill step runs, so the fillers stay as they are. The detailed router may reroute neighbouring
nets to mend its own violations, on metal and via layers alone. Extraction and sign-off follow; the sign-off
command's frozen check, with the taped-out layout as its start and ``keep = ["base_layers", "placement",
"ports", "pins", "outline"]``, compares the base layers and places (``signoff/halimede_prc_spare_eco.toml``). The
equivalence proof keeps the used spares as logic where ``EQUIV_SPARES_USED`` lists them, and takes its stages
from the changed RTL.

``make spare-eco`` makes such an ECO on the release's top as a trial, IDCODE version 0x1 to 0x2 with 17 spares
of six groups (``flow/halimede_prc/spare_eco.tcl``), and ``make spare-eco-signoff`` and ``make equiv-spare-eco``
check it. Its record is ``runs/halimede_prc_spare_eco.rst``. No ECO has been made on the partition.

Layers
------

The layers below come from the kit's KLayout layer properties (for the layers inside the cells) and from the
LEF/DEF layer map of its KLayout technology file, which the GDS merge uses for the routing. The base layers
hold the transistors and the cells' own wiring and must not change.

============================================  ======================
base layers                                   GDS layer/datatype
============================================  ======================
well, fin                                     1/0, 2/0
gate, dummy gate, gate cut                    7/0, 8/0, 10/0
active, N select, P select                    11/0, 12/0, 13/0
SLVT, LVT, SRAM Vt (RVT has no layer)         97/0, 98/0, 110/0
source and drain trench (SDT)                 88/0
local interconnect to gate and to diffusion   16/0 (LIG), 17/0 (LISD)
contact to M1 (V0)                            18/0
M1                                            19/0
cell boundary, SRAM marker                    100/0, 99/0
============================================  ======================

M1 carries the cells' wiring, their pins and the grid's rails. The router reaches a pin from M2 through V1,
and the via's M1 enclosure (18 by 22 nm) fits inside the 18 nm wide pin, so a new connection leaves the M1
shapes as they are.

An ECO may change the signal wires and vias of the router's layers: M2 to M6 in the partition and M2 to M7 at
the top.

=====  =========  ===========  ==============
layer  GDS        via below    GDS
=====  =========  ===========  ==============
M2     20/0       V1           21/0
M3     30/0       V2           25/0
M4     40/0       V3           35/0
M5     50/0       V4           45/0
M6     60/0       V5           55/0
M7     70/0       V6           65/0
=====  =========  ===========  ==============

Within these it must leave the power grid as it is: the M2 rails, the M5 and M6 straps, and at the top the M7
straps, with the vias between them. The pin shapes (datatype 251) and labels (datatype 2) stay too, as do the
M2 and V1 shapes inside cells such as the scan flop and the clock gate, which belong to the cells. M8 (80/0), M9
(90/0), V7 (75/0) and V8 (85/0) carry only the top's power mesh and must not change.


What is missing or was not run
==============================

Both levels pass their whole sign-off runs and the project's own checks; ``signoff/pending`` holds no row.
The manifest gives the verdict of the run whose reports are handed over.

* The GDS files hold no SRAM layout. The memories are abstracts with no layout in the kit, so their cells are
  empty in both GDS files and must be filled with real memories.
* There is no LEF abstract and no Liberty view of the whole block.
* DRC is sampled. Each sign-off run checks the kit's deck on a fifth of each die's 10 um windows (281 of 1,404
  at the top, 51 of 252 in the partition); two different draws are clean at both levels, and the other windows
  have not been checked (``runs/review_seed2.rst``). Markers of the rules that stock blocks break too are
  counted, not judged.
* On the final layout the netlist simulations of isolation, power sequencing, MBIST and scan shift pass, the
  project's own proofs of both routed levels against the RTL end EQUIVALENT, flat timing over both levels
  meets setup (+3.5 ps) and hold (+5.9 ps) between registers, and the drop with the partitions off is within
  its share (``runs/halimede_prc_release.rst``).
* The UPF is not judged by sign-off. Its commands were read by the router and by OpenROAD on the synthesized
  top, and the clamp list was checked against that netlist, but neither tool reads the ``-instance`` form that
  declares the clamp cells (``runs/handoff.rst``).
