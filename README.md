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

The routed top from the frozen RTL: the four partitions (abstracts) 2x2 about the spine, which holds the top logic
and the two CSI SRAMs, with the south pins reaching the spine up the channel.
The pictures in `doc/images/` are made by `make pictures` from each level's latest saved stage.

**The design is not signed off.** The RTL is frozen at commit fb0e5e6. Both levels are routed with no router
violation and streamed to GDS. The partition, `prc_partition`, is signed off: its whole sign-off run gives
SIGNOFF PASS (record `runs/prc_partition_signoff_pass.rst`). The top's one whole sign-off run judged
a layout from before the last RTL fixes and ended SIGNOFF FAIL with 17 checks passing; each of its failures has a
row in `signoff/pending` with its figure and cause (record `runs/halimede_prc_signoff.rst`). The top built from
the frozen RTL misses setup by 13.0 ps after its ECO stage and has not yet been judged by the sign-off command.

## Targets and results

| Target | Limit | Measured | Status | Source |
|---|---|---|---|---|
| Throughput per stream | LANES/4 bins per cycle, >= 1,250 per kcycle | 3,000 bins per kcycle (LANES 12) | met | bench +test=workload |
| Latency, every bin | <= 16 cycles, no spread | 13 cycles, spread 0 | met | all ten bench runs |
| Full precoder set | <= 40,000 cycles | 33,895 cycles (STATUS) | met | bench +test=workload |
| Partition size | estimate 63,000 placed instances | 37,125 placed cells | reported miss | runs/prc_partition_signoff.rst |
| Top size | estimate 38,000 placed instances | 68,428 cells after the ECO stage | reported miss | runs/halimede_prc_frozen_route.rst |
| Partition utilization | 63% | 63.2% | met | runs/prc_partition_signoff.rst |
| Die aspect ratio | <= 1.2 | 1.08 (357.70 x 386.91 um) | met | make check-floorplan |
| Channel between partitions | <= 12 um | 10.48 um | met | make check-floorplan |
| SLVT share | <= 28% of instances | 1.0% (partition) | met | make check-floorplan |
| clk_bb insertion, both levels | <= 650 ps | 515 to 615 ps | met on the previous routed top | runs/halimede_prc_levels.rst |
| clk_bb skew, both levels | <= 120 ps | 99.8 ps | met on the previous routed top | runs/halimede_prc_levels.rst |
| Partition setup and hold | no negative slack | +18.3 ps, +4.3 ps | met (SIGNOFF PASS) | runs/prc_partition_signoff_pass.rst |
| Top setup and hold | no negative slack | -13.0 ps, +2.7 ps (router's figures) | open | runs/halimede_prc_frozen_route.rst |
| Static IR drop, partition | 0.4% | 0.22% VDD, 0.21% VSS | met | runs/prc_partition_signoff.rst |
| Static IR drop, top, domain off | 2.0% | 1.46% VDD, 1.35% VSS | met on the previous routed top | runs/halimede_prc_levels.rst |
| Static IR drop, top, domain on | 2.0% | not measured at the workload's power | open | |
| Mutants, top | 85% all, 70% control | 90%, 95% | met | sign-off command, mutants |
| Coverage, top | 90% lines and branches | 98.5%, 97.5% | met | sign-off command, coverage |

"The previous routed top" is the layout of the RTL before the last three timing fixes (record
`runs/halimede_prc_route.rst`); those checks have not yet been rerun on the frozen RTL's layout.

## What is closed and what is open

Closed: the specification, interface, design review and integration documents; the UPF; the bit-exact reference
model and its vectors; the RTL at full size; the ten-run testbench, with mutants and coverage above their bars;
the partition from RTL to GDS on its frozen outline, with setup, hold, DRC, LVS, equivalence, IR drop and the
constraint checks of the sign-off command passing; the top from RTL to GDS; the four-state isolation simulation,
the scan shift simulation of both levels, the floorplan, scan and clamp checks, and the partition's equivalence.

Open:

- the top's 13.0 ps setup miss on the chain 3 egress ports, and a whole sign-off run on the final top layout;
- the top's crossings, which still need their `[[crossing]]` entries, and its slew and port-buffer misses on the
  scan_en tree and the scan outputs (all listed in `signoff/pending`);
- equivalence of the top's routed netlist, which ends undecided (no proof within its time budget);
- flat timing, skew and the domain-off drop rerun on the frozen RTL's top layout;
- the top's IR drop with the domain on at the workload's power;
- simulations of isolation, power sequencing and BIST on the final netlists (they pass on the RTL);
- the size misses against the estimates, which are reported and not padded.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog: `pkg/` sizing constants, `common/` wrappers, `part/` partition, `top/` top level |
| `tb/` | top-level testbench and the project's SRAM models |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | unit benches, isolation, scan shift, checks across the levels and check cases |
| `constraints/` | SDC by level and mode (func, bypass, shift) |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| `upf/` | power intent |
| `signoff/` | sign-off configuration per level, the specification's limits, open items |
| `scripts/` | the project's own checks and CI steps |
| `runs/` | run table and records |
| `tools/` | the tool-specific make include, synthesis script and tool notes |

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence check), OpenROAD, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the sign-off command's lock, design, bench, mutant and coverage checks, both levels'
flows at full size through detailed routing (the top through its ECO stage), the early sign-off run of each
level, the partition's equivalence and the project's own checks, and ends with a count of passed and failed
steps. `make signoff` rebuilds every level from a clean checkout to GDS and runs the whole sign-off at each level
and the own checks; it runs outside CI.

## Figures

The figures above come from the runs named in their rows, on the RTL frozen at fb0e5e6 unless a row says
otherwise; this README was written at the commit that last changed it.
