# halimede-prc

halimede-prc is the frequency-domain MU-MIMO transmit precoder of an 802.11ay access-point baseband. Four
streams arrive from the FFT blocks as beats of four 12-bit I/Q bins. The top level corner-turns them so that bin b
goes to partition b mod 4, and four identical partitions multiply every bin by the 4x4 complex precoder of its
four-bin group. The top gathers the results into four transmit chains for the IFFT blocks, passes training and
guard blocks through a fixed spatial map, parses the feedback stream of channel records into two CSI SRAMs, and
runs a regularized zero-forcing engine that writes every group's precoder to the partitions' shadow banks. The
partitions form a switched domain on VDD_PRC; while it is off, the always-on top bypasses stream k to chain k.
A transmit mute per chain, CHAIN_MUTE (configuration address 0x04), makes a chain present every beat of a block
with its data at zero (interface specification, section Configuration registers).

The block is built in ASAP7 for 1.41 GHz at the slow corner (SS, 0.63 V, 100 C) with LANES = 12, so every bin
has a latency of 13 cycles and each stream moves 3 bins per cycle.

![Top-level layout](doc/images/halimede_prc.png)

The routed top of release 1.2: the four partitions (abstracts under the M8/M9 mesh) 2x2 about the spine, which
holds the top logic and the two CSI SRAMs, with the south pins reaching the spine up the channel. `make
pictures` draws it from the top's final DEF.

## Releases

| Release | What it is | Signed off by | Tag |
|---|---|---|---|
| 1.0 | the design at full size | `make signoff` from a clean checkout of d9aa2c0, again at ab1b29a (`runs/halimede_prc_release.rst`) | `v1.0` (7328966) |
| 1.1 | CHAIN_MUTE as an ECO on the routed 1.0 top | `make signoff` from clean checkouts of 914d24d and 4856b1c (`runs/halimede_prc_eco.rst`) | `v1.1` (4856b1c) |
| 1.2 | the top rebuilt from 1.1's RTL with a new clock plan | `make signoff` from a clean checkout of 76129ca (`runs/halimede_prc_release_1_2.rst`) | `v1.2` (76129ca) |

**Release 1.2: the partition is signed off, the top is open on one goal.** One `make signoff` from a clean
checkout of 76129ca rebuilt both levels to GDS in 55 minutes and gave SIGNOFF PASS for the partition,
`prc_partition` (27 checks), and SIGNOFF OPEN for the top, `halimede_prc`: 27 checks passed, and the goals check
is open on the workload power, 318.03 mW against the goal of 318.0 mW, which `signoff/pending` lists with its
cause. The 13 own checks passed on the top. Releases 1.0 and 1.1 stay signed off at their tags; main builds
release 1.2 only, and `git checkout v1.1 && make signoff` (or `v1.0`) rebuilds an older release. A `make` from a
clean checkout of 4856b1c still gives the 1.0 and ECO DEFs of the signed-off runs byte for byte (sha256
6ca75ce1... and b576ecd7..., partition 4f7c320f...).

### What release 1.2 changes

The RTL is release 1.1's, now in `rtl/` itself, and the partition, its views and GDS, the top's outline, ports,
pins, macro placement, grid, UPF and constraints are unchanged. The top's clock tree stage and repairs are new
(specification, section Clock tree; cause record `runs/halimede_prc_hold_classes.rst`):

- every clock gate is copied once for each cluster of up to 12 neighbouring flops, so that neighbouring
  registers share their clock path down to the tree's last buffer, and the stage-to-stage hold buffers all
  but go (pass-through line 1,617 to 67, shift paths 1,223 to 135);
- each CSI SRAM takes its clock from the net that clocks its source registers, and the shift order follows the
  tree's last buffers;
- the tree is built from BUFx4 and BUFx8 with a BUFx12f root, and with the gated trees gone its buffers draw
  6.9 mW against 10.8 mW;
- hold is mended only where it misses before the ECO stage, which keeps the margins for extraction (18 ps setup,
  4 ps hold), and SLVT is free from the route stage.

## Targets and results

Every figure below comes from the `make signoff` run at 76129ca (release 1.2), unless the last column names
another run. The partition's figures equal those of releases 1.0 and 1.1, whose layouts it keeps byte for byte.
The before-and-after table against release 1.1 is in `runs/halimede_prc_release_1_2.rst`. This README was
written at the commit that last changed it.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput per stream | LANES/4 bins per cycle, >= 1,250 per kcycle | 3,000 bins per kcycle (LANES 12) | met | sign-off bench, +test=workload |
| Latency, every bin | <= 16 cycles, no spread | 13 cycles, spread 0 | met | sign-off bench, every run |
| Full precoder set | <= 40,000 cycles | 34,100 cycles | met | sign-off bench, +test=workload |
| Partition size | estimate 63,000 placed instances | 37,125 placed cells (34,098 synthesized) | reported miss | sign-off, prc_partition |
| Top size | estimate 38,000 placed instances | 58,855 placed cells (46,800 synthesized) | reported miss | sign-off, halimede_prc |
| Whole design | about 290,000 placed instances | 207,355 cells (top and four partitions) | reported miss | make design-figures |
| Partition utilization | 63% | 63.2% | met | sign-off, prc_partition |
| Channel between partitions | <= 12 um | 10.48 um | met | make design-figures |
| Die aspect ratio | <= 1.2 | 1.08 (357.70 x 386.91 um) | met | make design-figures |
| SLVT share, whole design | <= 28% of instances | 0.80% | met | make design-figures |
| Partition setup, hold | no negative slack | +18.3 ps, +4.3 ps | met | sign-off, prc_partition |
| Top setup, every mode | goal >= +20 ps (1.1: +9.4 ps) | +22.1 ps (ZF complex multiplier) | met | sign-off, halimede_prc (goals) |
| Top hold, every mode | no negative slack | +2.1 ps (1.1: +3.8 ps) | met | sign-off, halimede_prc |
| Flat setup, hold over both levels | no negative slack | +9.7 ps, +4.0 ps between registers (1.1: +3.5, +5.9) | met | make flat-timing |
| Hold buffers, top | goal <= 3,300 (1.1: 5,862) | 2,064 | met | make design-figures |
| Workload power, whole design at TT | goal <= 318.0 mW (1.1: 320.6 mW) | 318.03 mW | open (signoff/pending) | sign-off, halimede_prc (goals) |
| Cell area, top | goal <= 10,300 um2 (1.1: 10,495.7 um2) | 10,151.6 um2 | met | sign-off, halimede_prc (goals) |
| Port budgets | streams 300 ps in, chains 320 ps out | met in every mode | met | sign-off, halimede_prc |
| Port skew, top | <= 35.45 ps | 17.1 ps (clk_bb, SS) | met | sign-off, halimede_prc |
| Clock slew at TT | <= 60 ps | 38.0 ps (top), 26.6 ps (partition) | met | sign-off, both levels |
| clk_bb insertion, both levels | <= 650 ps | 478.5 to 550.6 ps | met | make clock-skew |
| clk_bb skew, both levels | <= 120 ps | 72.1 ps | met | make clock-skew |
| Static drop, partition | 0.4% share | VDD 0.22%, VSS 0.21% | met | sign-off, prc_partition |
| Static drop, top, domain on | 2.0% share | VDD 0.58%, VDD_PRC 1.46%, VSS 1.82% | met | sign-off, halimede_prc |
| Static drop, top, domain off | 2.0% share | VDD 0.64%, VSS 0.59% | met | make ir-domain-off |
| Clamps on partition outputs | every output | 412 of 412 | met | make check-clamps |
| Scan | 16 chains, shift through every chain | every chain of both levels shifts | met | make scan-shift-part scan-shift-top |
| Mutants | bars of the sign-off command | top 93.3% all, 95% control; partition 90%, 95% | met | sign-off, both levels |
| Coverage | bars of the sign-off command | top 98.9% lines, 97.9% branches; partition 100%, 100% | met | sign-off, both levels |
| Mute runs | six runs of the interface specification's mute | 6 of 6 BENCH PASS | met | make mute-bench |
| Netlist simulations | isolation, power sequences, MBIST of all 26 SRAMs, scan on final netlists | all four pass | met | make netlist-sims |
| Equivalence, own proofs | a proof at each level | EQUIVALENT (exit 0) at both levels, 1,399 gate copies folded at the top | met | make equiv-part equiv-top |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (27 checks) | met | runs/halimede_prc_release_1_2.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN (27 checks passed, goals open on power) | open | runs/halimede_prc_release_1_2.rst |

The drop shares, the 1.25 factor and the mesh are derived in the specification's power section, and the goals of
release 1.2 in the cause record and the top's configuration. Of the top's 45.89 mW at TT, the registers take 16.39
mW, the clock buffers 6.87, the gate copies 4.13, the hold buffers 0.40, other logic 10.25 and the CSI SRAMs 7.85.

## What is closed and what is open

Closed: the specification, interface, design review and integration documents; the UPF; the bit-exact reference
model and its vectors; the RTL at full size with the mute; the testbench, with mutants and coverage above their
bars; the partition from RTL to GDS, signed off; the top from RTL to GDS with every sign-off check passing but
the power goal; the project's own checks (floorplan, clamps, isolation, the mute runs, scan shift through every
chain, the four netlist simulations, both equivalence proofs, flat timing, clock insertion and skew over both
levels, the drop with the domain off, the whole-design figures); the hand-off views (`make handoff`, 213 files).

Open or weak:

- the workload power goal of release 1.2, 318.03 mW against 318.0 mW, after four layouts of the clock plan
  (`signoff/pending`). The gate copies draw 2.4 mW more than the gates of release 1.1, against 3.9 mW less in
  the clock buffers and 0.8 mW less in the hold buffers, and the one layout under the goal (317.82 mW, no
  BUFx12f in the tree) put clk_bb insertion at 653.5 ps, over its limit of 650 ps
  (`runs/halimede_prc_release_1_2.rst`). The top is therefore SIGNOFF OPEN, not PASS;
- the top's hold slack is smaller than in release 1.1 (+2.1 against +3.8 ps), since hold is mended only where it
  misses, and the port skew is larger (17.1 of 35.45 ps);
- the size misses against the estimates, which are reported and not padded;
- surviving mutants above the bars (`runs/mutant_tests.rst`). Top mutant 92 (the partition reset skipped at
  power-up) was to be killed and is not, after three attempts; the netlist power simulation checks the 16 cycles
  of partition reset after the rail;
- the six mute runs are an extra bench, because a bench takes twelve runs at most and design.json's fill it;
  the sign-off command runs them for mutants and coverage but not for its bench check or at a release, and
  `make mute-bench` gives their verdicts in CI and `make signoff`;
- DRC is sampled: each sign-off run checks 281 of the top's 1,404 windows; the run and a second draw
  (`--seed 2`) passed, so at most 562 windows of release 1.2's top were checked
  (`runs/halimede_prc_release_1_2.rst`);
- the isolation simulation's X scan waives the top's BIST read registers at the dump's start;
- paths through the SRAMs rest on typical-only views, so they are estimates.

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
the machine's `signoff` command, which is the project's sign-off. `make` builds both levels to GDS.

The test command, which CI runs through `.ci/run`:

    make ci

It runs, in two lanes side by side, the model tests, the sign-off command's lock, design, bench, mutant and
coverage checks, the six mute runs and their failing case, and the RTL isolation simulation; and both levels'
flows at full size through detailed routing (the top through its ECO stage) with the flow check (slack, router
violations, unrouted nets), the early sign-off run of each level, the equivalence proofs and the project's own
checks. It ends with a count of passed and failed steps. From a clean clone at 76129ca: 27 passed, 0 failed in
19 minutes on 15 cores, with the sign-off run sharing the machine.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off at the partition
and the top, and the own checks on the top; it runs outside CI. From a clean checkout at 76129ca it took 55
minutes on 15 cores, and each run wrote its figures to `runs/signoff.csv`. `make handoff` collects the hand-off
views of release 1.2; those of older releases come from their tags.
