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

The routed top of release 1.4: the four partitions (abstracts under the M8/M9 mesh) 2x2 about the spine, which
holds the top logic and the two CSI SRAMs, with the south pins reaching the spine up the channel.

![Partition layout](doc/images/prc_partition.png)

The routed partition of release 1.4: the six coefficient SRAMs in pairs along its outer edge, the lanes in the band
between them and the spine edge, all pins on that edge. `make pictures` draws both from the final DEFs, and
`make pictures-spares` the partition and the top's spine with the spare groups ringed
(`doc/images/prc_partition_spares.png`, `doc/images/halimede_prc_spine_spares.png`).

## Releases

| Release | What it is | Signed off by | Tag |
|---|---|---|---|
| 1.0 | the design at full size | `git checkout 7328966 && make signoff` (runs at d9aa2c0 and ab1b29a, `runs/halimede_prc_release.rst`) | `v1.0` (7328966) |
| 1.1 | CHAIN_MUTE as an ECO on the routed 1.0 top | `git checkout 4856b1c && make signoff` (runs at 914d24d and 4856b1c, `runs/halimede_prc_eco.rst`) | `v1.1` (4856b1c) |
| 1.2 | the top rebuilt from 1.1's RTL with a new clock plan; the top OPEN on its power goal | `git checkout 76129ca && make signoff` (`runs/halimede_prc_release_1_2.rst`) | `v1.2` (76129ca) |
| 1.3 | the partition rebuilt with its own clock plan and gated SRAM clocks, the top on its views | `git checkout 2e0f98d && make signoff` (`runs/prc_partition_release_1_3.rst`) | `v1.3` (2e0f98d) |

Release 1.3 is signed off: `make signoff` from a clean checkout of 2e0f98d gave SIGNOFF PASS for prc_partition
(27 checks) and halimede_prc (28 checks, goals 11 of 11), and the own checks 14 of 14, in 129 minutes
(`runs/runs.rst`, note [32]). Every goal of release 1.3 is met, and `signoff/pending` is empty. Release 1.2's
figures are superseded; its record keeps them, its power miss among them (318.03 mW against 318.0).

### What release 1.3 changes

The partition is laid out again from its RTL, with one change there, and the top is rebuilt by its flow of
release 1.2 on the partition's new views. The cause record is `runs/prc_partition_cause_1_3.rst`, the plan is in
the specification (sections Clock tree: Partition, Clock gating and Workload power), and its review is rows P1 to
P22 of the design review.

- Each of the partition's six coefficient SRAMs is clocked through a gate enabled by its own chip enable. The
  SRAMs' views charge their clock energy on every edge whatever the chip enable, which was 22.73 of the
  partition's 41.04 mW of Liberty power; the macros now draw 4.42 mW. This is the one RTL change
  (`rtl/part/prc_part_coef_store.sv`). The bench, the equivalence proofs, mutants and coverage ran again on it,
  and the partition's unit bench checks that no SRAM is clocked with its chip enable low.
- The partition's tree is built from BUFx4 and BUFx8 with BUFx12f roots; the gates stay one to an enable, sized
  no higher than ICGx5. The top's gate copies at the leaves were tried and drew more power here.
- The scan chains are walked again after the tree by last-level net; hold is mended only where it misses until
  the ECO stage, which keeps 4 ps of hold and 15 ps of setup on extracted wires; the port budgets are read again
  on the routed wires. Hold buffers fell from 1,056 to 114.
- The partition's abstract stays: outline, SRAM placement, grid, rails, UPF, constraints and port budgets, and
  the pins, now placed from release 1.2's floorplan (`flow/prc_partition/pins.tcl`), since a new netlist would
  move them. The LEF's pins equal release 1.2's.
- At the top, only the shift-mode ECO stage changed: it repairs ends below +30 ps in shift mode, not only below
  0, because trst_n into tdo read +14.7 ps at sign-off on the new views against the goal of +20 ps.

## Targets and results

Every figure below comes from the `make signoff` run at 2e0f98d (release 1.3), unless the last column names another
run. The figures of release 1.2 (the run at 76129ca) stand in brackets where a goal was set against them; they
are superseded, and release 1.2's own table and its power miss stay in `runs/halimede_prc_release_1_2.rst`. The
before-and-after table of the two releases at both levels is in `runs/prc_partition_release_1_3.rst`. This README
was written at the commit that last changed it.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput per stream | LANES/4 bins per cycle, >= 1,250 per kcycle | 3,000 bins per kcycle (LANES 12) | met | sign-off bench, +test=workload |
| Latency, every bin | <= 16 cycles, no spread | 13 cycles, spread 0 | met | sign-off bench, every run |
| Full precoder set | <= 40,000 cycles | 34,100 cycles | met | sign-off bench, +test=workload |
| Partition size | estimate 63,000 placed instances | 36,690 placed cells (33,882 synthesized) | reported miss | sign-off, prc_partition |
| Top size | estimate 38,000 placed instances | 59,651 placed cells (47,267 synthesized) | reported miss | sign-off, halimede_prc |
| Whole design | about 290,000 placed instances | 206,411 cells (top and four partitions) | reported miss | make design-figures |
| Partition utilization | 63% | 62.8% (1.2: 63.2%) | met | sign-off, prc_partition |
| Channel between partitions | <= 12 um | 10.48 um | met | make design-figures |
| Die aspect ratio | <= 1.2 | 1.08 (357.70 x 386.91 um) | met | make design-figures |
| SLVT share, whole design | <= 28% of instances | 0.44% | met | make design-figures |
| Workload power, partition at TT | goal <= 63.5 mW (1.2: 65.04 mW) | 45.27 mW | met | sign-off, prc_partition (goals) |
| Workload power, whole design at TT | goal <= 314.0 mW (1.2: 318.03 mW, goal 318.0, missed) | 239.58 mW | met | sign-off, halimede_prc (goals) |
| Partition setup, every mode | goal >= +18 ps (1.2: +18.3 ps) | +20.0 ps | met | sign-off, prc_partition (goals) |
| Partition hold | no negative slack | +3.4 ps (1.2: +4.3 ps) | met | sign-off, prc_partition |
| Hold buffers, partition | goal <= 528, half of 1.2's 1,056 | 114 | met | make design-figures |
| Cell area, partition | goal <= 5,481 um2 (1.2: 5,480.97 um2) | 5,395.1 um2 | met | sign-off, prc_partition (goals) |
| Top setup, every mode | goal >= +20 ps (1.2: +22.1 ps) | +37.0 ps (stream0_first into the ingress) | met | sign-off, halimede_prc (goals) |
| Top hold, every mode | no negative slack | +3.1 ps (1.2: +2.1 ps) | met | sign-off, halimede_prc |
| Flat setup, hold over both levels | no negative slack (1.2: +9.7, +4.0 ps) | +19.7 ps, +3.6 ps between registers | met | make flat-timing |
| Hold buffers, top | goal <= 3,300 (1.2: 2,064) | 2,929 | met | make design-figures |
| Cell area, top | goal <= 10,300 um2 (1.2: 10,151.6 um2) | 10,167.2 um2 | met | sign-off, halimede_prc (goals) |
| Port budgets | streams 300 ps in, chains 320 ps out | met in every mode | met | sign-off, both levels |
| Port skew | <= 35.45 ps | 16.9 ps (top), 14.6 ps (partition), clk_bb at SS | met | sign-off, both levels |
| Clock slew at TT | <= 60 ps | 44.8 ps (top), 38.2 ps (partition) | met | sign-off, both levels |
| clk_bb insertion, both levels | <= 650 ps | 511.3 to 581.0 ps (1.2: 478.5 to 550.6) | met | make clock-skew |
| clk_bb skew, both levels | <= 120 ps | 69.7 ps (1.2: 72.1) | met | make clock-skew |
| Static drop, partition | 0.4% share | VDD 0.14%, VSS 0.18% | met | sign-off, prc_partition |
| Static drop, top, domain on | 2.0% share | VDD 0.60%, VDD_PRC 1.02%, VSS 1.28% | met | sign-off, halimede_prc |
| Static drop, top, domain off | 2.0% share | VDD 0.65%, VSS 0.66% | met | make ir-domain-off |
| Clamps on partition outputs | every output | 412 of 412 | met | make check-clamps |
| Scan | 16 chains, shift through every chain | every chain of both levels shifts | met | make scan-shift-part scan-shift-top |
| Mutants | bars of the sign-off command | top 93.3% all, 95% control; partition 90% all, 90% control | met | sign-off, both levels |
| Coverage | bars of the sign-off command | top 98.9% lines, 97.9% branches; partition 100% lines, 100% branches | met | sign-off, both levels |
| SRAM clock with the chip enable low | no edge | 0 edges (72,421 with every gate open) | met | make part-unit-bench part-unit-bench-fail |
| Mute runs | six runs of the interface specification's mute | 6 of 6 BENCH PASS | met | make mute-bench |
| Netlist simulations | isolation, power sequences, MBIST of all 26 SRAMs, scan on final netlists | all four pass | met | make netlist-sims |
| Equivalence, own proofs | a proof at each level | EQUIVALENT (exit 0) at both levels, 1,410 gate copies folded at the top (22 enables by function) | met | make equiv-part equiv-top |
| DRC draws | the run's draw and `--seed 2`, `--seed 3` at each level | 3 of 3 draws pass at each level: 51 of 252 windows a draw at the partition, 281 of 1,404 at the top | met | runs/prc_partition_release_1_3.rst |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (27 checks) | met | runs/prc_partition_release_1_3.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 checks, goals 11 of 11) | met | runs/prc_partition_release_1_3.rst |

The drop shares, the 1.25 factor and the mesh are derived in the specification's power section, and the goals of
release 1.3 in the cause record (`runs/prc_partition_cause_1_3.rst`) and the two configurations. Of the
partition's 45.27 mW at TT, 24.0 mW is the specification's fixed 4.0 mW a macro for its six SRAMs; of the 21.27
mW in the per-instance report, the SRAMs' Liberty power takes 4.42 mW (23.59 at release 1.2), the registers 7.03,
the logic 7.41, the clock buffers 2.20, the gates 0.20 and the hold buffers 0.01. Of the top's 46.50 mW in its
report, the registers take 16.36, the clock buffers 7.93, the gates and their copies 4.00, the hold buffers
0.61, other logic 9.75 and the CSI SRAMs 7.85.

## What is closed and what is open

Closed: the specification, interface, design review and integration documents; the UPF; the bit-exact reference
model and its vectors; the RTL at full size with the mute and the gated SRAM clocks; the testbench, with mutants
and coverage above their bars; the partition from RTL to GDS under its release 1.0 abstract and the top from RTL
to GDS on its views, both signed off; every goal of release 1.3; the project's own checks (floorplan, clamps,
isolation, the mute runs, the SRAM clock check, scan shift through every chain, the four netlist simulations, both
equivalence proofs, flat timing, clock insertion and skew over both levels, the drop with the domain off, the
whole-design figures); the hand-off views (`make handoff`, 213 files).

Open or weak:

- the SRAM figures are estimates: the macros' views are typical only, so paths through them are estimates, and
  the power of the gated macros is what their Liberty views charge per clock edge, which no silicon figure backs;
- the partition's control mutants are at 90% (release 1.2: 95%). The new survivor, 95 (a gate's enable of the
  coefficient store stuck at 1), changes no output: the SRAM is then clocked with its chip enable low and does
  nothing. The partition's unit bench catches that fault (`make part-unit-bench-fail`), but the sign-off
  command's mutant builds cannot run that bench, so it does not count there;
- the top's hold slack (+3.1 ps) and the flat hold (+3.6 ps) are small, since hold is mended only where it
  misses, and the top has 2,929 hold buffers against 2,064 in release 1.2, within its goal of 3,300. The rise
  is in the pass-through stages (67 to 791) and the shift paths (135 to 565), whose flops part about 80 to 90
  ps above them in the top's tree on the new views; the top's tree took 226 more buffers to meet the later
  partition pins, and the cause of the higher parting was not traced further;
- the size misses against the estimates, which are reported and not padded;
- surviving mutants above the bars (`runs/mutant_tests.rst`). Top mutant 93 (92 at release 1.0: the partition
  reset skipped at power-up) was to be killed and is not, after three attempts; the netlist power simulation checks the 16 cycles
  of partition reset after the rail;
- the six mute runs are an extra bench, because a bench takes twelve runs at most and design.json's fill it;
  the sign-off command runs them for mutants and coverage but not for its bench check or at a release, and
  `make mute-bench` gives their verdicts in CI and `make signoff`;
- DRC is sampled: each draw checks 51 of the partition's 252 windows and 281 of 1,404 of the top's; three
  draws passed at each level. The report gives the count of windows, not which ones, so the union of the
  draws is not known: at most 153 of the partition's and 843 of the top's windows were checked;
- the top's CSI SRAMs are clocked on every cycle, as in release 1.2 (the top's RTL is unchanged), so the
  top's SRAM power is as before;
- the equivalence proof at the top folds the clock tree's gate copies into their originals in a netlist copy
  before the proof; the folding checks each copy's clock, enable and test pin, some enables as Boolean
  functions of a common cut (22 of 1,410 at release 1.3);
- the isolation simulation's X scan waives the top's BIST read registers at the dump's start.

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
checks. It ends with a count of passed and failed steps. From a clean clone at bd35263: 28 passed, 1 failed in 33
minutes on 15 cores: the partition's flow check read the route stage, where release 1.3's plan leaves hold at
-0.4 ps for the ECO stage to mend (+4.2 ps there, +3.4 ps at sign-off). The check now reads the partition's last
stage, the ECO stage, as at the top, and passes on that build; a whole CI run at that change was not made here.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off at the partition
and the top, and the own checks on the top; it runs outside CI. From a clean checkout at 2e0f98d it took 129
minutes on 15 cores while DRC draws and another build shared the machine (the run at 5e9ba2f took 57),
and each level's run wrote its figures to `runs/signoff.csv`. `make handoff` collects the hand-off views of
release 1.3 (213 files, with the partition's new GDS, LEF, Liberty views, netlists and SPEF); those of older
releases come from their commits above.
