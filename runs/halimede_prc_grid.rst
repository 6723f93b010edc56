halimede_prc: power grid to the bumps
=====================================

The top's static drop at the workload's power had to come within its 2.0% share on VDD, VDD_PRC and
VSS. The estimates from the first placement were 2.42%, 2.71% and 2.79%, and the whole sign-off run of
the frozen layout gave 1.15%, 3.83% and 3.08%. The M8 and M9 mesh was resized from the current each bump
carries (specification, section Power grid and IR drop), then moved a strap to where sign-off draws
the partitions' current, and measured each step with the flow's drop analysis and sign-off's ir check.

Cause
-----

Each rail has few bumps, about 19 mA a bump, and M8 and M9 are 0.4 ohm per square. The old mesh had
one 1.6 um strap of each net every 10 um on each layer, which one net sees as a sheet of 2.5 ohm per
square, and a pad reached only the two or three straps of its net under it. Three power sites over the
channel column carried no bump.

Sign-off also draws each partition's current from its M6 pins on the partition's vertical centre line.
Its current map of the first new mesh shows it::

    M6 83.296 -> 87.426 (row y = 74.676)    2.904e-03 A
    M6 87.426 -> 93.296 (row y = 74.676)    1.539e-03 A
    M6 73.296 -> 83.296 (row y = 74.676)    1.456e-04 A

The nearest VDD_PRC M7 strap stood 4.1 um from that line, and the M6 pins between took most of the
18.8 mV that sign-off gave VDD_PRC. The regular VSS strap stands 0.87 um from it.

Fix
---

* M8 and M9 strap pairs every 6 um at 2.0 um, with 1.0 um between straps. These are the deck's
  maximum width and its spacing for long straps, and each net now sees 1.2 ohm per square.
* The three power sites over the channel column carry VDD_PRC, so the bumps cover the whole outline.
  That gives 21 VDD_PRC bumps against 18, and 56 in all.
* One more VDD_PRC M7 strap on each partition's centre line, with 30 V6 and 22 V7 arrays.
* The other M7 straps and everything below them are as they were.

The flow's analysis takes the SS supply of 0.63 V, a 16 um square source at each bump, sign-off's
instance powers from the workload (top cells 49.3 mW, CSI SRAMs 3.9 mW each plus the specification's
6 mW) and the partitions at their own 65.0 mW, spread over their pins. Sign-off takes the typical
supply of 0.70 V and its points on the M9 straps under each pad.

==================================  ======  =======  ======
run                                 VDD     VDD_PRC  VSS
==================================  ======  =======  ======
old mesh, flow analysis             1.47%   3.12%    2.18%
old mesh, sign-off (whole run)      1.15%   3.83%    3.08%
6 um mesh, flow analysis            1.08%   1.13%    1.07%
6 um mesh, sign-off                 0.76%   2.68%    1.84%
6 um mesh, centre strap, sign-off   0.76%   1.46%    1.84%
==================================  ======  =======  ======

The last run ends::

    FAIL  ir           3 of 4 items passed, 1853 s
            fail pending/*: nothing fails under the pending row halimede_prc:ir: remove the row
    figures: wire_length_um=9.2447e+05 power_mw=329.27

Every drop item passed. The one failure, and the like one under power, asks for the open rows
halimede_prc:power and halimede_prc:ir to come off the pending list now that both pass. The worst rail
is VSS at 12.855 mV (1.836%), on the north-east partition's centre line.

The sign-off runs of the new grid are ``build/so_pdn2`` (power and ir) and ``build/so_pdn3`` (grid,
power, ir and routing). A first run, ``build/so_pdn``, gave the partitions no power, because its build
folder held no sign-off report of the partition. Its VDD_PRC (0.00%) and VSS (0.78%) are not counted.
With the report in place, sign-off notes that each partition counts with the 65.04 mW of its own run.

Timing and routing
------------------

The rebuilt top did not reach detailed routing. The route stage stops unless setup at global route is
within 5% of the period (-35.5 ps), and both 6 um meshes built through the flow missed it::

    global route: setup WNS -47.5 ps, hold WNS 9.3 ps     (1.8 um straps every 6 um)
    global route: setup WNS -95.4 ps, hold WNS 9.0 ps     (2.0 um straps every 6 um)

The grid with the centre straps placed exactly as the one without them and stopped at the same
-95.4 ps. The frozen layout had -25.1 ps there. The worst ends are the same as before, the ZF engine's chunk
products and the synchronized reset into the gather registers. A check showed that the grid itself costs
no routing. Global routing of one placement with the old mesh, the new mesh and the new mesh with the
centre straps gave the same 960,304 um of wire, the same 489,016 vias and the same congestion (the
centre straps take 0.3% of the M7 resources). The placements differ from the first routability
estimate on (iteration 350, 751,120 um of estimated wire against 750,000), so the spread in slack comes
from placement, which any change to the grid database can move.

To judge the grid on a routed top, the new mesh (M8, M9, V7, V8 and the bump pins) and then the
centre straps were put onto the routed frozen layout, leaving every signal wire as routed. No routed signal wire on
M7 comes within 0.2 um of the new straps. That database is what sign-off read above,
and the router's extraction gives:

=====================  ==============  ==============  ==============
figure                 old mesh        6 um mesh       and centre
                                                       straps
=====================  ==============  ==============  ==============
setup WNS, TNS (slow)  -13.0, -77.8    -11.9, -60.4    -11.9, -60.4
hold WNS (fast)        +2.7            +3.7            +3.7
sign-off routing       6 of 6 passed   6 of 6 passed   6 of 6 passed
sign-off grid          9 of 9 passed   9 of 9 passed   9 of 9 passed
=====================  ==============  ==============  ==============

Slack is in ps, from the router's extraction of the same routed signal wires.

Not run
-------

* A flow build of the new grid through detailed routing and the ECO stage. It waits for a placement
  that passes the route stage's gate.
* drc and lvs on the new grid. The GDS was not rebuilt, since the swapped database is not a flow stage.
* The drop with the partitions off (the project's own check) on the new grid.
* The flow's analysis does not model sign-off's load point, so it cannot show the effect of the centre
  strap.
