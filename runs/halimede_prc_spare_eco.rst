halimede_prc: a trial metal-only ECO with spare cells on release 1.5
====================================================================

The integration notes (section Spare cells and metal-only ECOs, Using a spare) give a procedure for a logic fix
after tapeout that no ECO had followed. This trial follows it on the final routed top of release 1.5 with a
change that a metal revision commonly carries: the IDCODE version field goes from 0x1 to 0x2 (IDCODE 0x14A11001
to 0x24A11001). Nothing of the release changes: the ECO writes to ``build/spare_eco``, and the RTL change exists
only as a copy made there by the make rule.

What was run
------------

On the release build of 7e6e86e (top ECO DEF sha256 0b16dffc..., equal to the release run's), at 4 threads:

* ``make spare-eco`` (``flow/halimede_prc/spare_eco.tcl``) on ``build/halimede_prc/eco.odb``;
* the ECO's GDS by the flow's own stream-out, and ``signoff run signoff/halimede_prc_spare_eco.toml --only
  frozen,placement,routing,antenna,parasitics,slack,electrical,clocks`` (``make spare-eco-signoff``), with the
  frozen check run again alone after its first configuration listed the routing layers as frozen (below);
* ``signoff run signoff/halimede_prc_spare_eco.toml --only drc,lvs``;
* ``make equiv-spare-eco``, the ECO's netlist against the RTL with the changed IDCODE, and
  ``make equiv-spare-eco-fail``, the same proof with one spare pin on the wrong net
  (``tests/checks/equiv_spare_eco_wrong_pin.sed``).

The ECO script gives the same DEF on a second run (sha256 8928ee90...).

The change
----------

Bits 28 and 29 of the TAP's data register load IDCODE in Capture-DR. Bit 28's D input is cleared and bit 29's
set while ``capture_idcode`` is 1, which the ECO builds from the TAP's flops:

    capture_idcode = state == CAPTURE_DR & instruction == IR_IDCODE & tck_rst_n

The state and instruction flops have only QN outputs, so four NOR2 take pairs of terms (four inverters give Q
where a term needs it; instruction[3] already had one), two NAND2 and a NOR2 join them, and a NAND2 and an
inverter add the reset. Bit 28 then takes a NOR2 of its old D, inverted, and ``capture_idcode``, and bit 29 a
NAND2 of its old D, inverted, and the complement.

===============================  ===========================================================
Figure                           Trial
===============================  ===========================================================
Spares used                      17: 7 INVx2, 6 NOR2x1, 4 NAND2x1, from 6 groups (g020, g021,
                                 g026, g027, g036, g072)
Distance from the TAP's bit 28   17.8 to 51.5 um (x plus y, between cell origins)
Nets with a pin gained or lost   40, the six groups' tie nets among them; only these lost
                                 their wires before routing
Router violations at the end     0 (101 after the router's first round)
Cells moved, added, removed      0, checked by the script before and after routing
===============================  ===========================================================

Checks
------

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
frozen (sign-off command)              PASS, 5 of 5: base_layers, placement, ports, pins, outline;
                                       cells added, removed, resized and moved 0, nets rerouted 559
placement, routing (sign-off)          PASS, 4 of 4 and 6 of 6
parasitics, electrical, clocks         PASS, 3 of 3, 19 of 19 and 33 of 33
slack (sign-off)                       PASS, 69 of 69; setup +27.963 ps, hold +1.04 ps, as the
                                       release (+27.963, +1.04)
antenna (sign-off)                     N/A, the kit has no antenna rules
drc (sign-off)                         PASS, 3 of 3, on the draw's 281 of 1,404 windows; the report
                                       does not say whether they hold the ECO's region
lvs (sign-off)                         PASS, 7 of 7 (metal and vias traced to the cells' pins, as for
                                       the release: the kit has no LVS deck)
The ECO's new paths (flow's view)      setup +18,639 ps on tck (20 ns), instruction[3] to bit 28
                                       through 7 spares; hold +72.9 ps at the fast corner into bit 29
Equivalence, changed RTL               EQUIVALENT (eqcheck exit 0), with the 17 used spares kept as
                                       logic and stages synthesized from the changed RTL
Equivalence, one spare pin wrong       INCONCLUSIVE (eqcheck exit 2), so the check does not pass;
                                       no difference is reported (below)
=====================================  ==============================================================

What the trial showed about the procedure
-----------------------------------------

* The spares and their tie nets carry dont_touch in the database, so an edit must lift the mark on the spare
  and on its tie net before it moves a pin (``ODB-0370`` otherwise). The script puts the mark back on the tie net
  and leaves it on the used spare.
* The detailed router mends its own violations by rerouting neighbours: the sign-off command's frozen check
  counts 559 rerouted nets for the 40 that the ECO touched, all on the metal and via layers. A mask set for
  this ECO would therefore change metal and via layers over the whole region round the TAP, not only the 40 nets.
* The sign-off command's frozen check, with ``keep = ["base_layers", ...]``, is the comparison with the start
  layout that the integration notes ask for. Its ``layers`` key names layers that must not change, so a
  metal-only ECO leaves it out: the first run listed M1 to M7 and V1 to V7 there and failed on their changes.
* The equivalence proof keeps the used spares as logic when ``EQUIV_SPARES_USED`` names them; unused spares are
  dropped as before. With the release's synthesis stages as hints the proof ended undecided (eqcheck exit 2:
  33,304 points not decided along the hints); with stages synthesized from the changed RTL it passed. The same
  netlist against the unchanged RTL, and the netlist with the wrong pin against the changed RTL, also end
  undecided, with 548 of the golden's registers unpaired, rather than with a difference: the changed bits reach a
  port only through a shift of the data register, which eqcheck's random runs did not make. A wrong ECO is
  therefore refused, but the proof does not name what is wrong.
* The used spares drive 8 to 18 fF between groups up to 51.5 um from the TAP with 1x cells; the slews on the
  slowest new path reach 299 ps at the slow corner, within the limits that the electrical check applies. A fix on a fast clock would want spares nearer the logic, or
  the ao22 and aoi22 spares to save levels.

Not done
--------

The RTL of the release is unchanged and no release was made from the ECO: the sign-off command's function
checks (bench, gatesim, rtl, equiv) judge the release RTL and netlist, and were not run on the ECO. No power or
drop analysis, no gate-level simulation of an IDCODE read and no hand-off were made for it. The ECO's new
paths were read in the flow's timing; the sign-off slack check covers every path of the ECO's layout.
