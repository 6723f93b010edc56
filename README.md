# halimede-prc

halimede-prc is the frequency-domain MU-MIMO transmit precoder of an 802.11ay access-point baseband. Four
streams arrive from the FFT blocks as beats of four 12-bit I/Q bins; the top level corner-turns them so that bin b
goes to partition b mod 4, and four identical partitions multiply every bin by the 4x4 complex precoder of its
four-bin group. The top gathers the results into four transmit chains for the IFFT blocks, passes training and
guard blocks through a fixed spatial map, parses the feedback stream of channel records into two CSI SRAMs, and
runs a regularized zero-forcing engine that writes every group's precoder to the partitions' shadow banks. The
partitions form a switched domain on VDD_PRC; while it is off the always-on top bypasses stream k to chain k.

The block is built in ASAP7 for 1.41 GHz at the slow corner (SS, 0.63 V, 100 C) with LANES = 12, so the latency
is 13 cycles for every bin and the throughput 3 bins per cycle per stream.

![Top-level layout](doc/images/halimede_prc.png)

The top at its clock-tree stage: the four partitions (abstracts) 2x2 about the spine, which holds the top logic and
the two CSI SRAMs. The pictures in `doc/images/` are made by `make pictures` from each level's latest saved stage.

The design is **not signed off**. The state of each target is in the table below and the open items are listed in
`signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on the commit given under
"Figures" below.

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Throughput per stream | LANES/4 bins per cycle (>= 1,250 per kcycle) | 3,000 bins per kcycle (LANES 12) | met | bench +test=workload |
| Latency, every bin | <= 16 cycles, no spread | 13 cycles, spread 0 | met | every bench run |
| Full precoder set | <= 40,000 cycles | 33,894 cycles | met | bench +test=workload, STATUS |
| Partition size | estimate 63,000 placed instances | about 38,000 routed | reported miss (about half) | runs/prc_partition_outline.rst |
| Top size | estimate 38,000 placed instances | 43,065 synthesized | reported miss (13% over) | runs/halimede_prc_clock_tree.rst |
| Partition utilization | 63% | 63.3% | met | runs/prc_partition_outline.rst |
| Die aspect ratio | <= 1.2 | 1.003 (357.70 x 358.83 um) | met | runs/halimede_prc_clock_tree.rst |
| Channel between partitions | <= 12 um | 10.48 um | met | runs/halimede_prc_clock_tree.rst |
| SLVT share | <= 28% of instances | 0.8% (partition) | met | make check-floorplan |
| clk_bb insertion | <= 650 ps | 565 ps, estimate at the tree stage | open | runs/halimede_prc_clock_tree.rst |
| clk_bb skew, both levels | <= 120 ps | 54 ps, estimate at the tree stage | open | runs/halimede_prc_clock_tree.rst |
| Setup and hold, three modes | no negative slack | partition met; top open | open | runs/runs.rst |
| Static IR drop | 3% at 1.25x peak (2.0% top, 0.4% partition) | early estimates only | open | runs/halimede_prc_first_placement.rst |

## What is closed and what is open

Closed: the specification, interface and design review documents; the bit-exact reference model and its
vectors; the RTL at full size; the self-checking testbench (ten runs); the partition from RTL to routed GDS on its
frozen outline; the four-state isolation simulation; the scan shift simulation of both levels; equivalence of
the partition's netlists; the floorplan, scan and clamp checks.

Open: timing closure, routing and GDS of the top; the whole sign-off run at each level; flat timing and skew
across both levels on routed parasitics; IR drop at the workload's power and with the domain off; coverage and
mutants in CI; netlist simulations of isolation, power sequencing and BIST.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog: `pkg/` sizing constants, `common/` wrappers, `part/` partition, `top/` top level |
| `tb/` | top-level testbench and the project's SRAM models |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | unit benches, isolation, scan shift and check cases |
| `constraints/` | SDC by level and mode (func, bypass, shift) |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| `upf/` | power intent |
| `signoff/` | sign-off configuration per level, the specification's limits, open items |
| `scripts/` | the project's own checks and CI steps |
| `runs/` | run table and records |
| `tools/` | the tool-specific make include, synthesis script and tool notes |

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence check), OpenROAD, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
and the machine's `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the sign-off command's lock, design and bench checks, both levels' flows at full size,
the early sign-off run of each level, equivalence of the partition, and the project's own checks, and ends with a
count of passed and failed steps. `make signoff` rebuilds every level from a clean checkout to GDS and runs the
whole sign-off and the own checks; it runs outside CI.

## Figures

The figures above come from commit 4eeb558 and the runs recorded in `runs/`.
