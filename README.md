# halimede-prc

halimede-prc is the frequency-domain MU-MIMO transmit precoder of an 802.11ay access-point baseband. Four
streams arrive from the FFT blocks as beats of four 12-bit I/Q bins. The top level corner-turns them so that bin b
goes to partition b mod 4, and four identical partitions multiply every bin by the 4x4 complex precoder of its
four-bin group. The top gathers the results into four transmit chains for the IFFT blocks, passes training and
guard blocks through a fixed spatial map, parses the feedback stream of channel records into two CSI SRAMs, and
runs a regularized zero-forcing engine that writes every group's precoder to the partitions' shadow banks. The
partitions form a switched domain on VDD_PRC; while it is off, the always-on top bypasses stream k to chain k.

The block is built in ASAP7 for 1.41 GHz at the slow corner (SS, 0.63 V, 100 C) with LANES = 12, so every bin
has a latency of 13 cycles and each stream moves 3 bins per cycle.

![Top-level layout](doc/images/halimede_prc.png)

The routed top: the four partitions (abstracts under the M8/M9 mesh) 2x2 about the spine, which holds the top
logic and the two CSI SRAMs, with the south pins reaching the spine up the channel. `make pictures` draws it
from the top's final DEF.

**The design is not signed off.** The partition, `prc_partition`, is signed off: its whole sign-off run gives
SIGNOFF PASS (`runs/prc_partition_signoff_final.rst`). The top, `halimede_prc`, is not: its whole sign-off run
on the final layout ends SIGNOFF FAIL with 25 checks passing (`runs/halimede_prc_signoff_final.rst`).
Equivalence against the synthesized netlist and the RTL, crossings, structure, gate-level runs, power, the drop
on all three rails, DRC, LVS, the level check, mutants and coverage pass. Setup misses by 46.9 ps in the ZF
engine, two hold buffers' inputs and three clock pins are over their slew limits, and scan_out had no budget in
bypass, which the constraints have fixed since (a partial run judges that change, below). The project's own
checks pass but for flat setup (the same ZF paths) and clk_bb insertion and skew over both levels.

## Targets and results

Figures come from the runs named in the last column, on the layouts built at b3c6194 (top) and 594066f
(partition, unchanged since its first passing run); this README was written at the commit that last changed it.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput per stream | LANES/4 bins per cycle, >= 1,250 per kcycle | 3,000 bins per kcycle (LANES 12) | met | sign-off bench, +test=workload |
| Latency, every bin | <= 16 cycles, no spread | 13 cycles, spread 0 | met | sign-off bench, every run |
| Full precoder set | <= 40,000 cycles | 34,100 cycles | met | sign-off bench, +test=workload |
| Partition size | estimate 63,000 placed instances | 37,125 placed cells | reported miss | runs/prc_partition_signoff_final.rst |
| Top size | estimate 38,000 placed instances | 72,673 placed cells (46,645 synthesized) | reported miss | runs/halimede_prc_integration.rst |
| Whole design | about 290,000 placed instances | 221,173 cells (top and four partitions) | reported miss | make design-figures |
| Partition utilization | 63% | 63.2% | met | runs/prc_partition_signoff_final.rst |
| Channel between partitions | <= 12 um | 10.48 um | met | make design-figures |
| Die aspect ratio | <= 1.2 | 1.08 (357.70 x 386.91 um) | met | make design-figures |
| SLVT share, whole design | <= 28% of instances | 0.67% | met | make design-figures |
| Partition setup, hold | no negative slack | +18.3 ps, +4.3 ps | met | runs/prc_partition_signoff_final.rst |
| Top setup | no negative slack | -46.9 ps between registers (ZF engine), 66 endpoints | open | runs/halimede_prc_signoff_final.rst |
| Top hold, every mode | no negative slack | +0.5 ps | met | runs/halimede_prc_signoff_final.rst |
| Port budgets | streams 300 ps in, chains 320 ps out | met in every mode | met | runs/halimede_prc_signoff_final.rst |
| Port skew, top | <= 35.45 ps | 29.7 ps in func and bypass (bypass after the scan_out fix, partial run) | met | runs/halimede_prc_signoff_final.rst |
| clk_bb insertion, both levels | <= 650 ps | 493 to 699 ps | miss | make clock-skew |
| clk_bb skew, both levels | <= 120 ps | 205.8 ps | miss | make clock-skew |
| Static drop, partition | 0.4% share | 0.22% | met | runs/prc_partition_signoff_final.rst |
| Static drop, top, domain on | 2.0% share | VDD 0.71%, VDD_PRC 1.46%, VSS 1.83% | met | runs/halimede_prc_signoff_final.rst |
| Static drop, top, domain off | 2.0% share | VDD 0.91%, VSS 0.89% | met | make ir-domain-off |
| Clamps on partition outputs | every output | 412 of 412 | met | make check-clamps |
| Mutants, top | bars of the sign-off command | 86.7% all, 95% control | met | runs/halimede_prc_signoff_final.rst |
| Coverage, top | bars of the sign-off command | 98.6% lines, 97.5% branches | met | runs/halimede_prc_signoff_final.rst |
| Netlist simulations | isolation, power, BIST, scan on final netlists | all four pass | met | runs/halimede_prc_netlist_sims.rst |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (28 checks) | met | runs/prc_partition_signoff_final.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 25 checks pass | open | runs/halimede_prc_signoff_final.rst |

The drop shares, the 1.25 factor and the mesh are derived in the specification's power section.

After the whole run, the bypass constraints make scan_out false as the functional ones do. The early sign-off
run on the top's placement then passes sdc (31 of 31) and exceptions, and a partial run on the final layout
(`--only sdc,exceptions,clocks,slack`) no longer shows the bypass output miss: port skew passes in every mode (29.7 ps at SS in func and bypass),
and slack and clocks keep only the setup miss and the clock slew listed above (record
`runs/halimede_prc_signoff_final.rst`).

## What is closed and what is open

Closed: the specification, interface, design review and integration documents; the UPF; the bit-exact reference
model and its vectors; the RTL at full size; the ten-run testbench, with mutants and coverage above their bars;
the partition from RTL to GDS, signed off; the top from RTL to GDS with no router violation; the top's
crossings, equivalence (the sign-off command's and the project's own proof), structure, grid, power and drop
checks; the four simulations on the final netlists; the floorplan, clamp and scan checks.

Open (each has a row in `signoff/pending` with its figure and cause):

- the top's setup miss of 46.9 ps in the ZF engine's Gram unit and complex multiplier, which the deep leaf
  clock trees and the hold buffers behind them cause (`runs/halimede_prc_integration.rst`);
- clk_bb insertion (up to 699 ps) and skew (205.8 ps) over both levels, from the same leaf trees;
- two slew pins at hold buffers and three clock pins at 70.3 ps against 60 ps at TT;
- the bypass budget of scan_out, fixed in the constraints after the whole run and judged by a partial run only
  (sdc, exceptions, clocks and slack), not yet by a whole run;
- the size misses against the estimates, which are reported and not padded;
- `make signoff` from a clean checkout has not been run end to end. A CI run from a clean clone at 163ae87 built
  both levels' ECO-stage DEFs byte for byte as judged here (sha256 0e87b336... top, 4f7c320f... partition), but
  the whole sign-off runs were made on the working build.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog: `pkg/` sizing constants, `common/` wrappers, `part/` partition, `top/` top level |
| `tb/` | top-level testbench and the project's SRAM models |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | unit benches, isolation, netlist simulations, scan shift, checks across the levels and check cases |
| `constraints/` | SDC by level and mode (func, bypass, shift) |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| `upf/` | power intent |
| `signoff/` | sign-off configuration per level, the specification's limits, open items |
| `scripts/` | the project's own checks and CI steps |
| `runs/` | run table and records |
| `tools/` | the tool-specific make includes, synthesis script and tool notes |

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence check), OpenROAD, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs, in two lanes side by side, the model tests, the sign-off command's lock, design, bench, mutant and
coverage checks and the RTL isolation simulation; and both levels' flows at full size through detailed routing
(the top through its ECO stage), the early sign-off run of each level, both levels' equivalence proofs and the
project's own checks. It ends with a count of passed and failed steps; from a clean clone at 163ae87 it gave
25 passed, 0 failed in 30 minutes.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the whole sign-off at each level and
the own checks (floorplan, clamps, isolation, scan shift, the netlist simulations, equivalence, flat timing,
clock insertion and skew over both levels, the drop with the domain off and the whole-design figures); it runs
outside CI, and a whole top run takes about two hours. `make handoff` collects the hand-off views.
