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

**Both levels are signed off.** One `make signoff` from a clean checkout of ab1b29a rebuilt both levels to GDS
and gave SIGNOFF PASS for the partition, `prc_partition` (27 checks), and for the top, `halimede_prc` (28
checks), and the project's own twelve checks passed (`runs/halimede_prc_signoff_fault_runs.rst`); on the same
build, the sign-off command's release bars (`--release`) passed at both levels as well. Release 1.0
(tag `v1.0`) records the same verdicts from a clean checkout of d9aa2c0 (`runs/halimede_prc_release.rst`); the
commits between the two add testbench checks and runs, documents and records, and the layouts of both runs are
byte-identical.

## Targets and results

Every figure below comes from the run at ab1b29a, unless the last column names another run. Its figures equal
those of the runs at 77c2b95 and d9aa2c0 (the release), except mutants and coverage, which the bench after the
release raised. No RTL, constraint or flow file has changed since d9aa2c0, and this README was written at the
commit that last changed it.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput per stream | LANES/4 bins per cycle, >= 1,250 per kcycle | 3,000 bins per kcycle (LANES 12) | met | sign-off bench, +test=workload |
| Latency, every bin | <= 16 cycles, no spread | 13 cycles, spread 0 | met | sign-off bench, every run |
| Full precoder set | <= 40,000 cycles | 34,100 cycles | met | sign-off bench, +test=workload |
| Partition size | estimate 63,000 placed instances | 37,125 placed cells (34,098 synthesized) | reported miss | sign-off, prc_partition |
| Top size | estimate 38,000 placed instances | 61,907 placed cells (46,645 synthesized) | reported miss | sign-off, halimede_prc |
| Whole design | about 290,000 placed instances | 210,407 cells (top and four partitions) | reported miss | make design-figures |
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
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (27 checks) | met | runs/halimede_prc_signoff_fault_runs.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 checks) | met | runs/halimede_prc_signoff_fault_runs.rst |

The drop shares, the 1.25 factor and the mesh are derived in the specification's power section. The workload
power of the top with its partitions is 320.5 mW at TT.

## What is closed and what is open

Closed: the specification, interface, design review and integration documents; the UPF; the bit-exact reference
model and its vectors; the RTL at full size; the testbench, with mutants and coverage above their bars; both
levels from RTL to GDS, signed off; the project's own checks (floorplan, clamps, isolation, scan shift through
every chain, the four netlist simulations, both equivalence proofs, flat timing, clock insertion and skew over
both levels, the drop with the domain off, the whole-design figures); the hand-off views (`make handoff`).

Open or weak, none of them a failing check (`signoff/pending` holds no row):

- the size misses against the estimates, which are reported and not padded;
- seven surviving mutants (top 9, 10 and 92, partition 1, 5, 20 and 92), above the bars; the bench after the
  release catches four of the eleven that the release run left, and for these seven no port shows a
  difference (`runs/mutant_tests.rst`);
- a second draw of mutants (`--seed 2`) leaves survivors at both levels (top 10, 29, 94 and 101; partition 95, 102
  and 106), above the bars after the twelfth bench run (`runs/review_seed2.rst`);
- DRC is sampled: each sign-off run checks a fifth of each die's windows; two draws are clean, and the other
  windows have not been checked (`runs/review_seed2.rst`);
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
project's own checks. It ends with a count of passed and failed steps; from a clean clone at 4151625 it gave
25 passed, 0 failed in 16 minutes on 15 cores, and built both levels' ECO-stage DEFs byte for byte as the
release run signed them off (sha256 6ca75ce1... top, 4f7c320f... partition). From a clean clone at 0c2c5c5,
with the bench checks added after the release, it gave 25 passed, 0 failed in 16 minutes again, and from a clean
clone at d20bdf4, with the twelfth bench run, 25 passed, 0 failed in 15 minutes with the same DEFs.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the whole sign-off at each level and
the own checks (floorplan, clamps, isolation, scan shift, the netlist simulations, equivalence, flat timing,
clock insertion and skew over both levels, the drop with the domain off and the whole-design figures); it runs
outside CI. From a clean checkout at ab1b29a it took 48 minutes on 15 cores (60 at 77c2b95, 63 at d9aa2c0), and each level's
run wrote its figures to `runs/signoff.csv`. `make handoff` collects the hand-off views.
