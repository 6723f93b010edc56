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

Release 1.1 adds a transmit mute per chain: CHAIN_MUTE (configuration address 0x04, one bit per chain) makes a
chain present every beat of a block with its data at zero, for whole blocks, on every path, while the other
chains go on as before. It is made as an ECO on the routed top of release 1.0, with the partitions untouched
(`eco/`, interface specification, section Configuration registers).

![Top-level layout](doc/images/halimede_prc.png)

The routed top: the four partitions (abstracts under the M8/M9 mesh) 2x2 about the spine, which holds the top
logic and the two CSI SRAMs, with the south pins reaching the spine up the channel. `make pictures` draws it
from the top's final DEF.

**Release 1.1 is signed off.** One `make signoff` from a clean checkout of 914d24d rebuilt the partition and
the 1.0 top to GDS, then the ECO top, and gave SIGNOFF PASS for the partition, `prc_partition` (27 checks), the
1.0 top, `halimede_prc` (28 checks), and the ECO top, `halimede_prc-eco` (29 checks, its [frozen] table and
goals among them); the own checks passed on the 1.0 top (12) and on the ECO top (10)
(`runs/halimede_prc_eco.rst`). The same run from a clean checkout of 4856b1c, which adds only records and this
README, gave the same verdicts, figures and layouts in 84 minutes; release 1.1 is tagged `v1.1` on 4856b1c.
Release 1.0 (tag `v1.0`) was signed off from a clean checkout of d9aa2c0
(`runs/halimede_prc_release.rst`), and again at ab1b29a with the later bench, where the release bars
(`--release`) passed at both levels too (`runs/halimede_prc_signoff_fault_runs.rst`); the partition and 1.0
top layouts of all these runs are byte-identical.

### What release 1.1 changes

![Cells of the ECO](doc/images/halimede_prc_eco.png)

The 228 cells of the ECO (red) on the top, with the partitions and the CSI SRAMs: the parser's register in the
middle of the spine, the egress mute east of the second SRAM, near the chain pins. `make eco-picture` draws it
from the 1.0 and the ECO DEFs (`eco/picture.py`).

- CHAIN_MUTE at 0x04, reset 0 on rst_bb_n, not readable. A write to 0x04 is no longer dropped and counted as
  an fb error; 0x05 to 0xFF stay unused.
- A block is muted on a chain from its first beat to its last, or not at all. CHAIN_MUTE is read in the cycle
  before the edge that presents a block's first beat, so a write that lands while a block is open takes effect
  from that chain's next block.
- Valid, first, last, kind, the latency of 13, acceptance, drop counting, the overrun flag, the ports, pins,
  placement and timing views of the partitions are those of 1.0.
- The ECO top adds 228 cells to the routed 1.0 top and moves none: 10 scan flops, stitched into two of the
  16 chains, 147 ORs on the egress select nets, 47 gates and inverters and 24 buffers.

## Targets and results

Every figure below comes from the `make signoff` run at 914d24d, unless the last column names another run. The
1.0 figures equal those of the runs at ab1b29a, 77c2b95 and d9aa2c0 (the 1.0 release), except mutants and
coverage, which the bench after the release raised. No RTL, constraint or flow file of 1.0 has changed since
d9aa2c0; release 1.1's change is in `eco/`. This README was written at the commit that last changed it.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput per stream | LANES/4 bins per cycle, >= 1,250 per kcycle | 3,000 bins per kcycle (LANES 12) | met | sign-off bench, +test=workload |
| Latency, every bin | <= 16 cycles, no spread | 13 cycles, spread 0 | met | sign-off bench, every run |
| Full precoder set | <= 40,000 cycles | 34,100 cycles | met | sign-off bench, +test=workload |
| Partition size | estimate 63,000 placed instances | 37,125 placed cells (34,098 synthesized) | reported miss | sign-off, prc_partition |
| Top size | estimate 38,000 placed instances | 61,907 placed cells (46,645 synthesized); ECO top 62,135 | reported miss | sign-off, both tops |
| Whole design | about 290,000 placed instances | 210,407 cells (top and four partitions); 210,635 with the ECO | reported miss | make design-figures, both tops |
| Partition utilization | 63% | 63.2% | met | sign-off, prc_partition |
| Channel between partitions | <= 12 um | 10.48 um | met | make design-figures |
| Die aspect ratio | <= 1.2 | 1.08 (357.70 x 386.91 um) | met | make design-figures |
| SLVT share, whole design | <= 28% of instances | 0.71% | met | make design-figures |
| Partition setup, hold | no negative slack | +18.3 ps, +4.3 ps | met | sign-off, prc_partition |
| Top setup, every mode | no negative slack | +9.4 ps (ZF complex multiplier) | met | sign-off, halimede_prc |
| Top hold, every mode | no negative slack | +3.8 ps | met | sign-off, halimede_prc |
| Flat setup, hold over both levels | no negative slack | +3.5 ps, +5.9 ps between registers | met | make flat-timing |
| Port budgets | streams 300 ps in, chains 320 ps out | met in every mode | met | sign-off, halimede_prc |
| Port skew, top | <= 35.45 ps | 8.0 ps (clk_bb, SS) | met | sign-off, halimede_prc |
| Clock slew at TT | <= 60 ps | 46.7 ps (top), 26.6 ps (partition) | met | sign-off, both levels |
| clk_bb insertion, both levels | <= 650 ps | 469.4 to 557.8 ps | met | make clock-skew |
| clk_bb skew, both levels | <= 120 ps | 88.4 ps | met | make clock-skew |
| Static drop, partition | 0.4% share | VDD 0.22%, VSS 0.21% | met | sign-off, prc_partition |
| Static drop, top, domain on | 2.0% share | VDD 0.62%, VDD_PRC 1.46%, VSS 1.83% | met | sign-off, halimede_prc |
| Static drop, top, domain off | 2.0% share | VDD 0.80%, VSS 0.78% | met | make ir-domain-off |
| Clamps on partition outputs | every output | 412 of 412 | met | make check-clamps |
| Mutants | bars of the sign-off command | top 93.3% all, 95% control; partition 90%, 95% | met | sign-off, both levels |
| Coverage | bars of the sign-off command | top 98.8% lines, 97.8% branches; partition 100%, 100% | met | sign-off, both levels |
| Netlist simulations | isolation, power, BIST, scan on final netlists | all four pass | met | make netlist-sims |
| Equivalence, own proofs | a proof at each level | EQUIVALENT (exit 0) at both levels | met | make equiv-part equiv-top |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (27 checks) | met | runs/halimede_prc_eco.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 checks) | met | runs/halimede_prc_eco.rst |
| ECO top setup, hold, every mode | no new miss | +9.4 ps, +3.8 ps (as 1.0) | met | sign-off, halimede_prc-eco |
| ECO top static drop | 2.0% share | VDD 0.62%, VDD_PRC 1.46%, VSS 1.83% (as 1.0) | met | sign-off, halimede_prc-eco |
| ECO top, domain off | 2.0% share | VDD 0.80%, VSS 0.78% (as 1.0) | met | make own-checks-eco |
| ECO cells added | estimate 204 with a quarter for buffers, <= 255 | 228 | met | sign-off, halimede_prc-eco (frozen) |
| ECO cells moved | 0 | 0 (none resized or removed) | met | sign-off, halimede_prc-eco (frozen) |
| ECO nets rerouted | <= 720 | 626 (303 touched by the edit) | met | sign-off, halimede_prc-eco (frozen) |
| ECO frozen ports, pins, pin order, outline, placement | no change | no change | met | sign-off, halimede_prc-eco |
| ECO equivalence | ECO netlist equal to the patched RTL | equiv and rtl pass; own proof EQUIVALENT (exit 0) | met | sign-off, halimede_prc-eco; make eco-equiv-top |
| ECO mutants, coverage | bars of the sign-off command | 93.3% all, 95% control; 98.9% lines, 97.9% branches | met | sign-off, halimede_prc-eco |
| ECO mute runs | six runs of the interface specification's mute | 6 of 6 BENCH PASS | met | make eco-bench |
| ECO own checks | clamps, X scan, scan shift, netlist simulations, levels | 10 of 10 pass, figures as 1.0 | met | make own-checks-eco |
| Sign-off, ECO top | SIGNOFF PASS | SIGNOFF PASS (29 checks) | met | runs/halimede_prc_eco.rst |

The drop shares, the 1.25 factor and the mesh are derived in the specification's power section. The workload
power of the top with its partitions is 320.5 mW at TT (320.6 mW with the ECO). The ECO's targets are derived in
its run record.

## What is closed and what is open

Closed: the specification, interface, design review and integration documents; the UPF; the bit-exact reference
model and its vectors; the RTL at full size; the testbench, with mutants and coverage above their bars; both
levels from RTL to GDS, signed off; the project's own checks (floorplan, clamps, isolation, scan shift through
every chain, the four netlist simulations, both equivalence proofs, flat timing, clock insertion and skew over
both levels, the drop with the domain off, the whole-design figures); the hand-off views (`make handoff`);
release 1.1, the mute, as an ECO on the routed 1.0 top, signed off with the own checks on its netlist.

Open or weak, none of them a failing check (`signoff/pending` holds no row):

- the size misses against the estimates, which are reported and not padded;
- seven surviving mutants (top 9, 10 and 92, partition 1, 5, 20 and 92), above the bars; the bench after the
  release catches four of the eleven that the release run left, and for these seven no port shows a
  difference (`runs/mutant_tests.rst`). The ECO's draw leaves 9, 10 and 93, which is 1.0's 92;
- top mutant 92 (the partition reset skipped at power-up) was to be killed at both tops and is not: three ways
  were tried (SRAM contents lost by the bench's models, which changes nothing at the ports; register state
  lost, which the bench may not reach; the sequencer's unit bench as an extra bench, which the sign-off command
  does not mutate). The netlist power simulation checks the 16 cycles of partition reset after the rail on
  both tops' netlists (`runs/mutant_tests.rst`);
- the six mute runs are an extra bench, because a bench takes twelve runs at most and 1.0's fill it; the
  sign-off command runs them for mutants and coverage but not for the bench check or at a release, and
  `make eco-bench` gives their verdicts;
- a second draw of mutants (`--seed 2`) leaves survivors at both levels (top 10, 29, 94 and 101; partition 95, 102
  and 106), above the bars after the twelfth bench run (`runs/review_seed2.rst`);
- DRC is sampled: each sign-off run checks a fifth of each die's windows; two draws are clean at 1.0, one at
  the ECO top, and the other windows, and so most of the ECO's new wires, have not been checked by the deck
  (`runs/review_seed2.rst`, `runs/halimede_prc_eco.rst`);
- the isolation simulation's X scan waives the top's BIST read registers at the dump's start;
- paths through the SRAMs rest on typical-only views, so they are estimates;
- the top's setup margin is small (+9.4 ps), and a small change moves the route stage's estimate by tens of
  picoseconds (`runs/halimede_prc_clock_tree_stock.rst`).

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
| `eco/` | release 1.1: RTL and testbench patches, the ECO script, its make rules and own checks |
| `signoff/` | sign-off configuration per level and for the ECO top, the specification's limits, open items |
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
coverage checks, the 1.0 runs of the testbench on the ECO's patched copy, the six mute runs and their failing
case, and the RTL isolation simulation; and both levels' flows at full size through detailed routing (the top
through its ECO stage), then the 1.1 ECO through its detailed routing with its flow check (slack, router
violations, unrouted nets), the early sign-off run of each level, the equivalence proofs (the ECO's against the
patched RTL among them) and the project's own checks. It ends with a count of passed and failed steps. Release
1.0's runs: from a clean clone at d20bdf4, 25 passed, 0 failed in 15 minutes, with both levels' ECO-stage DEFs
byte for byte those that the 1.0 release signed off (sha256 6ca75ce1... top, 4f7c320f... partition).
With release 1.1, from a clean clone at 304bb95: 31 passed, 0 failed in 15 minutes (889 s) on 15 cores, with
the same 1.0 DEFs and the ECO's DEF of the signed-off run (sha256 b576ecd7...); the ECO added 32 s to the flow
lane and its bench runs 40 s to the other.

`make signoff` rebuilds every level from a clean checkout to GDS, the 1.0 top and the 1.1 ECO, and runs the
whole sign-off at the partition, the 1.0 top and the ECO top, and the own checks on both tops (floorplan,
clamps, isolation, scan shift, the netlist simulations, equivalence, flat timing, clock insertion and skew over
both levels, the drop with the domain off, the whole-design figures, and on the ECO the mute runs); it runs
outside CI. From a clean checkout at 914d24d it took 81 minutes on 15 cores (48 at ab1b29a without the ECO), and
each run wrote its figures to `runs/signoff.csv`. `make handoff` collects the hand-off views of release 1.1 (the
ECO top with the 1.0 partition); `make handoff HANDOFF_RELEASE=1.0` collects those of release 1.0.
