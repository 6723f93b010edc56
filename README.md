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

The routed top of release 1.5: the four partitions (abstracts under the M8/M9 mesh) 2x2 about the spine, which
holds the top logic and the two CSI SRAMs, with the south pins reaching the spine up the channel.

![Partition layout](doc/images/prc_partition.png)

The routed partition of releases 1.4 and 1.5: the six coefficient SRAMs in pairs along its outer edge, the lanes in the band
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
| 1.4 | spare cells at both levels for a metal-only ECO, both levels laid out again | `git checkout 9708a32 && make signoff` (`runs/release_1_4.rst`) | `v1.4` (9708a32) |
| 1.5 | four faults at the top's ports fixed in its RTL, the top laid out again | `git checkout 7e6e86e && make signoff` (`runs/halimede_prc_port_faults.rst`) | `v1.5` (7e6e86e) |

Release 1.5 is signed off: `make signoff` from a clean checkout of 7e6e86e gave SIGNOFF PASS for prc_partition
(27 checks) and halimede_prc (28 checks, goals 11 of 11) in 74 minutes, and its own checks passed 15 of 15 on
that build (`runs/runs.rst`, note [38]). Every goal is met and `signoff/pending` is empty. The figures below are
from that run; release 1.4's are superseded and kept in its record.

### What release 1.5 changes

Four faults at the top's ports are fixed in its RTL, each with a test in the testbench that fails on release
1.4's RTL and passes now (`runs/halimede_prc_port_faults.rst`, design review rows F8 to F11):

- fb_ready is a register that falls only at clk_fb edges, so the sender and the front end agree on every word at
  a reset, and a word taken at the first edge of a reset is lost with the FIFO's words (+test=reset_fb);
- a fall of pwr_good outside a power-down isolates the partitions and starts power-up again, so isolation is
  released only after a partition reset and a reload inside one interval of power-good (+test=reset_bb);
- trst_n clears the TAP's controller, instruction register and MBIST run bit asynchronously, with tck running
  or stopped (+test=workload, blocks and skew hold trst_n low with tck stopped);
- a STATUS_CLEAR reaches the fb error counter, the drop counters and the overrun flags at one edge, and its
  STATUS copy is taken after it (+test=chain_ready).

The top was laid out again from that RTL on the partition's unchanged views. Its shift ECO stage gives the gate
that clears tdo a driver of its own on the TAP's reset mux, since func-mode repair had hung it on a far leaf of
the reset tree and trst_n missed tdo in shift mode by 38.8 ps. The reset_bb run also catches the partition
reset held released through the power-up waits (a test_mode pulse after a rail loss), so the top's control
mutants reach 100%. The partition, its layout and its views are release 1.4's. The interface specification and
the specification state the new port behaviour, and the rules that the power controller must follow.

### What release 1.4 changes

Both levels carry spare cells for a metal-only ECO after tapeout, and both were laid out again from placement
on release 1.3's floorplans. The plan is in the specification (section Spare cells), its review is rows S1 to
S20 of the design review, the integration notes give the rules of an ECO and the layers it may change, and the
record is `runs/release_1_4.rst`.

- Every group holds a scan flop, a reset flop, a clock gate, two inverters, a buffer, NAND2, NOR2, AOI22, OAI22,
  AO22 and XOR2, with its own TIELO and TIEHI; inputs rest on the tie nets, outputs are open, clocks tied low.
  The partition has 32 groups (66.3 um2, 1.2% of its standard-cell area), the top 78 in the spine, clear of the
  clamp regions (161.5 um2, 1.6%). `flow/lib/spares.tcl` places them before each level's first placement from
  rows, macros, halos, taps and regions found in the database, and fills every hole where a row site lies more
  than 25 um from a kind.
- The spares are FIXED and held from repair in every stage, stay off the scan chains, and are named `spare_*`.
  `make design-figures` judges their share and the distance to every kind, `make handoff` writes a spare-cell
  map per level from the final DEF, and the equivalence proofs drop a spare only while its outputs are open.
- Two flow changes came from the layouts with spares: the partition's route stage repairs setup on the global
  routes only where it misses, and the top's mends hold once more after its last setup repair.
- The RTL, the testbench, constraints, UPF, outlines, the partition's pins (its LEF equals release 1.3's byte for
  byte), macro placement, grids and both clock plans are release 1.3's.
- CI runs in phases, with the bench beside the flow (`runs/ci_times.rst`).

## Targets and results

Every figure below comes from the `make signoff` run at 7e6e86e (release 1.5) and its own checks on the same
build, unless the last column names another run. Release 1.3's figures (the run at 2e0f98d) stand in brackets
where a goal was set against them; they are superseded and stay in `runs/prc_partition_release_1_3.rst`. The
before-and-after table of releases 1.4 and 1.5 at the top is in `runs/halimede_prc_port_faults.rst`, and that of
releases 1.3 and 1.4 in `runs/release_1_4.rst`. This README was
written at the commit that last changed it.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Throughput per stream | LANES/4 bins per cycle, >= 1,250 per kcycle | 3,000 bins per kcycle (LANES 12) | met | sign-off bench, +test=workload |
| Latency, every bin | <= 16 cycles, no spread | 13 cycles, spread 0 | met | sign-off bench, every run |
| Full precoder set | <= 40,000 cycles | 33,895 cycles from start to set_ready (STATUS); 34,100 from the compute command to the first block precoded with the new set | met | sign-off bench, +test=workload |
| Partition size | estimate 63,000 placed instances | 36,469 placed cells without the spares (33,882 synthesized) | reported miss | make design-figures |
| Top size | estimate 38,000 placed instances | 57,908 placed cells without the spares (46,517 synthesized) | reported miss | make design-figures |
| Whole design | about 290,000 placed instances | 203,784 cells without the spares (top and four partitions) | reported miss | make design-figures |
| Spare cells, share | 0.8% to 2% of each level's standard-cell area | partition 66.3 um2 (1.23%), top 161.5 um2 (1.61%) | met | make design-figures |
| Spare cells, distance | every standard cell within 25 um of every kind | partition 21.3 um, top 24.8 um at most (x plus y) | met | make design-figures |
| Partition utilization | 63% | 63.1% with the spares (62.8% without) | met | make check-floorplan |
| Channel between partitions | <= 12 um | 10.48 um | met | make design-figures |
| Die aspect ratio | <= 1.2 | 1.08 (357.70 x 386.91 um) | met | make design-figures |
| SLVT share, whole design | <= 28% of instances | 1.43% | met | make design-figures |
| Workload power, partition at TT | goal <= 45.8 mW (1.3: 45.27 mW) | 45.08 mW | met | sign-off, prc_partition (goals) |
| Workload power, whole design at TT | goal <= 242.0 mW (1.3: 239.58 mW) | 237.01 mW | met | sign-off, halimede_prc (goals) |
| Partition setup, every mode | goal >= +18 ps (1.3: +20.0 ps) | +20.2 ps | met | sign-off, prc_partition (goals) |
| Partition hold | no negative slack | +1.6 ps (1.3: +3.4 ps) | met | sign-off, prc_partition |
| Hold buffers, partition | goal <= 528 (1.3: 114) | 136 | met | make design-figures |
| Cell area, partition | goal <= 5,488.4 um2 (1.3's 5,395.1 plus the spares plus 0.5%) | 5,453.6 um2 | met | sign-off, prc_partition (goals) |
| Top setup, every mode | goal >= +20 ps (1.3: +37.0 ps) | +28.0 ps | met | sign-off, halimede_prc (goals) |
| Top hold, every mode | no negative slack | +1.0 ps (1.3: +3.1 ps) | met | sign-off, halimede_prc |
| Flat setup, hold over both levels | no negative slack (1.3: +19.7, +3.6 ps) | +18.5 ps, +3.5 ps between registers | met | make flat-timing |
| Hold buffers, top | goal <= 3,000 (1.3: 2,929) | 2,349 | met | make design-figures |
| Cell area, top | goal <= 10,379.5 um2 (1.3's 10,167.2 plus the spares plus 0.5%) | 10,187 um2 | met | sign-off, halimede_prc (goals) |
| Port budgets | streams 300 ps in, chains 320 ps out | met in every mode | met | sign-off, both levels |
| Port skew | <= 35.45 ps | 16.4 ps (top), 12.6 ps (partition), clk_bb at SS | met | sign-off, both levels |
| Clock slew at TT | <= 60 ps | 45.3 ps (top), 36.8 ps (partition) | met | sign-off, both levels |
| clk_bb insertion, both levels | <= 650 ps | 525.8 to 578.8 ps (1.3: 511.3 to 581.0) | met | make clock-skew |
| clk_bb skew, both levels | <= 120 ps | 52.9 ps (1.3: 69.7) | met | make clock-skew |
| Static drop, partition | 0.4% share | VDD 0.20%, VSS 0.23% | met | sign-off, prc_partition |
| Static drop, top, domain on | 2.0% share | VDD 0.62%, VDD_PRC 1.01%, VSS 1.27% | met | sign-off, halimede_prc |
| Static drop, top, domain off | 2.0% share | VDD 0.76%, VSS 0.61% | met | make ir-domain-off |
| Clamps on partition outputs | every output | 412 of 412 | met | make check-clamps |
| Scan | 16 chains, shift through every chain, spare flops off the chains | every chain of both levels shifts, 32 and 78 spare flops off | met | make scan-shift-part scan-shift-top |
| Mutants | bars of the sign-off command | top 96.7% all, 100% control; partition 93.3% all, 90% control | met | sign-off, both levels |
| Coverage | bars of the sign-off command | top 98.6% lines, 97.4% branches; partition 100% lines, 100% branches | met | sign-off, both levels |
| SRAM clock with the chip enable low | no edge | 0 edges | met | make part-unit-bench part-unit-bench-fail |
| Mute runs | six runs of the interface specification's mute | 6 of 6 BENCH PASS | met | make mute-bench |
| Netlist simulations | isolation, power sequences, MBIST of all 26 SRAMs, scan on final netlists | all four pass | met | make netlist-sims |
| Equivalence, own proofs | a proof at each level, spares dropped only while their outputs are open | EQUIVALENT (exit 0) at both levels; 448 and 1,092 spare and tie cells dropped, 1,432 gate copies folded at the top | met | make equiv-part equiv-top |
| DRC draws | the run's draw and `--seed 2`, `--seed 3` at each level | partition 3 of 3 pass (51 of 252 windows each; seeds 2 and 3 on release 1.4's layout, which this partition equals byte for byte); top 3 of 3 pass (281 of 1,404 windows each) | met | runs/halimede_prc_port_faults.rst |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (27 checks) | met | runs/halimede_prc_port_faults.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 checks, goals 11 of 11) | met | runs/halimede_prc_port_faults.rst |
| CI time | within 25 minutes | 21 minutes (1,264 s) in make ci from a clean clone of bdba31e on 15 cores (fc6ca1c: 1,274 s); 29 minutes (1,750 s) in the CI run of 66009b7, before the scan cases ran side by side | open until a landing's CI run shows it | runs/ci_times.rst |

The drop shares, the 1.25 factor and the mesh are derived in the specification's power section, and the goals of
release 1.4 in the two configurations. At release 1.4, of the partition's 45.25 mW at TT, 24.0 mW is the specification's fixed 4.0
mW a macro for its six SRAMs; of the 21.25 mW in the per-instance report, the SRAMs' Liberty power takes 4.42 mW,
the registers 7.05, the logic 7.29, the clock buffers 2.28, the gates 0.20, the hold buffers 0.01, and the 448
spare and tie cells under 0.001. Of the top's 45.24 mW in its report, the registers take 16.36, the clock
buffers 6.38, the gates and their copies 4.05, the hold buffers 0.24, other logic 10.36, the CSI SRAMs 7.85 and
its spares 0.001. Gating the CSI SRAMs' clocks would save about 7.55 mW, an estimate from their 0.885%
chip-enable duty (`runs/halimede_prc_csi_sram_duty.rst`).

## What is closed and what is open

Closed: the specification, interface, design review and integration documents; the UPF; the bit-exact reference
model and its vectors; the RTL at full size with the mute, the gated SRAM clocks and the port fixes of release 1.5; the testbench, with mutants
and coverage above their bars; the partition from RTL to GDS under its release 1.0 abstract and the top from RTL
to GDS on its views, both with spare cells and both signed off; every goal of release 1.5; the project's own
checks (floorplan, clamps, isolation, the mute runs, the SRAM clock check, scan shift through every chain, the
four netlist simulations, both equivalence proofs, flat timing, clock insertion and skew over both levels, the
drop with the domain off, the whole-design and spare-cell figures and their failing case); the hand-off views
with a spare-cell map per level (`make handoff`); the cause of release 1.3's rise in the top's hold buffers
(`runs/halimede_prc_hold_classes_1_4.rst`).

Open or weak:

- two rules that release 1.5 adds stand for chip integration to confirm: the power controller must lower
  pwr_good at least 5 clk_bb cycles before it takes the rail down outside a power-down, and pwr_off_ack rises
  only with the rail off and pwr_good at 0; a word offered at the first clk_fb edge of a reset is accepted and
  lost with it;
- the feedback FIFO's reset handshake needs a clk_fb period shorter than four clk_bb periods (2.8 ns): with a
  slower clk_fb, a release of rst_bb_n just after a clk_fb edge leaves fb_ready at 0 until the next reset
  (interface specification, section Resets at the ports). At the nominal 2.0 ns the margin is 0.8 ns. This was
  found by reading the handshake and reproduced only in a simulation of the FIFO alone with clk_fb at 3.2 ns;
  the bench runs the nominal periods, and the design is not changed for it;
- the top's hold slack is +1.0 ps, at a CSI SRAM's pins in shift mode at FF, where no stage repairs hold (the
  shift ECO stage repairs setup only); its hold buffers rose from 1,310 to 2,349 against a goal of 3,000, since the ECO
  stage's routed repair kept slack in hand at ends that met the margin, as at release 1.3
  (`runs/halimede_prc_hold_classes_1_4.rst`, section Release 1.5);
- the twelve bench runs took 40 s in all in the release run, at the edge of the 40 s above which the sign-off
  command notes that its gate-level and mutant runs grow slow, with the partition's sign-off running beside them,
  and 51 s in make ci at fc6ca1c beside the flow;
- DRC is sampled: three draws of 281 of the top's 1,404 windows and three of 51 of the partition's 252 passed
  (the partition's on release 1.4's identical layout), and the report gives the count of windows, not which;
- the spare cells' procedure has been tried once, on the top as a trial (`runs/halimede_prc_spare_eco.rst`):
  IDCODE version 0x1 to 0x2 with 17 spares passed the sign-off command's frozen, layout, DRC (a sampled draw),
  LVS and timing checks that were run on it and an equivalence proof against the changed RTL, but no release was made from it, the
  router rerouted 559 nets for the 40 that the ECO touched, and no ECO has been made on the partition; the top's
  spare flops and clock gates reach 24.8 um from the farthest cell, close to the 25 um bound;
- hold slack is +1.6 ps at the partition and +1.0 ps at the top, and the top's setup margin is +28.0 ps
  (release 1.3: +37.0), with no negative slack in any mode;
- the top's ECO stage repairs hold in the tool's own routed repair, which kept slack in hand at ends that met
  the margin in releases 1.3 and 1.5 and not in release 1.4. The option that mends only missing ends ran through
  the ECO stage on a copy of the release build (`tools/hooks/routed_repair_missed_only.tcl`): 875 hold buffers
  in place of 2,349, 106.6 um2 less cell area and sign-off setup and hold slack of +27.959 and +1.118 ps in the
  slack check, with slack, clocks, electrical and parasitics passing; the other checks were not run on it, and it
  waits for the next layout of the top with a whole sign-off (`runs/halimede_prc_hold_classes_1_4.rst`);
- the SRAM figures are estimates: the macros' views are typical only, and the power of the gated macros is what
  their Liberty views charge per clock edge, which no silicon figure backs;
- the top's CSI SRAMs are clocked on every cycle; gating them would save about
  7.55 mW by estimate;
- the partition's control mutants are at 90%: survivor 95 (a gate's enable of the coefficient store stuck at
  1) changes no output, and the unit bench that catches it (`make part-unit-bench-fail`) is not one the sign-off
  command's mutant builds can run;
- the size misses against the estimates, which are reported and not padded, the spares counted apart;
- surviving mutants above the bars (`runs/mutant_tests.rst`): at the top only survivor 9, a constant bit in
  `last_pipe` of the Gram stage. The partition reset at power-up is caught at the ports only through a
  test_mode pulse in WAIT_GOOD; what a skipped reset breaks in silicon, lost register and SRAM state, is
  checked by the netlist power simulation, which needs 16 cycles of partition reset after the rail;
- the six mute runs are an extra bench, because a bench takes twelve runs at most and design.json's fill it;
  the sign-off command runs them for mutants and coverage but not for its bench check or at a release, and
  `make mute-bench` gives their verdicts in CI and `make signoff`;
- the equivalence proofs edit a netlist copy before the proof: the spares are dropped while their outputs are
  open, and at the top the clock tree's gate copies are folded into their originals after a check of each copy's
  clock, enable and test pin. The spare step's planted fault is at the partition only;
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

It runs the model tests, the sign-off command's lock, design, bench, mutant and coverage checks, the six mute
runs and their failing case, and the RTL isolation simulation in one sequence, beside both levels' flows at full
size through their ECO stages in four phases, with the flow check (slack, router violations, unrouted nets), the
early sign-off run of each level, the equivalence proofs with the spare-cell fault and the project's own checks
(`runs/ci_times.rst`). It ends with a count of passed and failed steps and the wall time. From a clean clone at
bdba31e, with the machine to itself: 33 passed, 0 failed, wall time 1,264 s (21 minutes). The CI run of 66009b7,
before the top's scan cases ran side by side, took 1,750 s, and a clean clone of dc5a0fe 1,755 s here; the
target of 25 minutes stays open until a landing's CI run shows it.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off at the partition
and the top, and the own checks on the top; it runs outside CI. From a clean checkout at 7e6e86e it took 74
minutes on 15 cores with the machine to itself, and each level's run wrote its figures to `runs/signoff.csv`. `make handoff` collects the hand-off views of the current release,
with a spare-cell map per level; those of older releases come from their commits above. `make spare-eco`
makes the trial metal-only ECO on the built top in `build/spare_eco`, and `make spare-eco-signoff` and
`make equiv-spare-eco` judge it (`runs/halimede_prc_spare_eco.rst`).
