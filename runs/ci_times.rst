CI wall time: release 1.3's run and the phased schedule
=======================================================

``make ci`` from a clean clone of bd35263 took 1,971 s on this machine (15 cores). Release 1.2's took 18 min 50 s
here. The bench lane ended after about 670 s, and the flow lane took the rest, because every flow step and every
check ran one after another. The times below are from that run's step table and from the file times of its stage
logs.

What took the time
------------------

=============================  =======  ==========================================================
Flow lane step (bd35263)       Seconds  Inside it
=============================  =======  ==========================================================
route                          102      partition synthesis 8, place 31, clock 27, route 32
part-early                     145      partition constraints in every mode, on the placed DEF
views                          39       partition ECO stage 16, three corners of views 22
top-eco                        1,121    top synthesis 11, floorplan and grid 10, place 62, clock
                                        67, route 255, shift ECO 60, ECO stage 654
top-early                      186      top constraints in every mode, on the placed DEF
16 checks                      377      equiv-top-fail 103, scan-shift-top-fail 79, equiv-top 49,
                                        and the rest under 25 each
=============================  =======  ==========================================================

The top's ECO stage alone was 654 s, a third of the run. It inserts about 1,900 hold buffers on the routed
design, and the detailed router then needs many rounds. The two early sign-off runs (331 s) and the checks
(377 s) need only a placed design or one level's netlists, but they waited for the whole top flow.

What changed
------------

``scripts/run_steps.sh`` now takes phases. A ``::`` starts another lane, a ``//`` closes a phase (the lanes
after it start once every lane of the phase has ended), and a ``++`` starts another sequence of phases that runs
beside the others from the start. Every target still runs after a failure, and the table and count are as
before, with the wall time above the count. Once a target of a sequence has failed, its later phases run their
lanes one after another, because a missing database would otherwise be rebuilt by several makes at once.

=====  ==========================================  ============================================================
Phase  Lanes                                       Reads
=====  ==========================================  ============================================================
bench  model-test, ci-bench, mute and unit         RTL only, for the whole run
       benches, iso-sim and their failing cases
1      eco, views                                  nothing built
2      top-place; the partition's flow check,      the partition through its views
       planted flow faults, proof, scan shift and
       floorplan case
3      top-eco, top-flow-check, the top's layout   the top's placement and netlist
       netlist for the proofs; grid sources,
       clamps, the top's synthesis stages,
       part-early, top-early
4      equiv-top; equiv-top-fail; scan-shift-top   the top's routed and ECO databases
       and its cases; check-floorplan and its
       top case
=====  ==========================================  ============================================================

Three steps are new: ``top-place`` splits the top's flow at the placement, and ``equiv-top-stages`` and
``equiv-top-netlist`` make the inputs that the top's proof and its planted fault share, so those two run side
by side. The checks that read the latest stage (floorplan, scan shift, proofs) read the same databases as
before. Such a file is chosen when a step's make starts, and in the new schedule it gives the same file as in
the serial run.

Lanes of a phase check the same stage digests at once. With the Makefile's digest, twelve makes of
``top-eco`` started together on a complete build, three failed (``mv: cannot stat
'build/synth/prc_partition/inputs.digest.new'``), and seven set the digest's date forward and started the
partition's synthesis again. The Makefile's digest therefore writes through a file of its own,
and only when the content differs. The file content is the same. Three rounds of twelve such
makes then rebuilt nothing and left every digest as it was.

The bench's sign-off run now takes 6 jobs instead of 10 (``CI_BENCH_CORES``). At bd35263 it ran more than six
processes only in its first two minutes, and it has about 700 s to spare beside the flow. The layout runs hold
4 threads at each level, the proofs 4, the scan simulations 4, and each early sign-off run about 9
single-threaded timing runs for its first minute. The early runs go one after the other in a single lane, so
the top's flow is not crowded off its cores.

Expected times
--------------

These are estimates from the step times of the bd35263 run, with the new step order. No whole CI run was made
with the new schedule.

=====================  ============  ===================================================================
Phase                  Estimate, s   Longest lane
=====================  ============  ===================================================================
1                      141           partition to its ECO stage 118, views 22
2                      84            top synthesis to placement
3                      1,040         the top from clock to the ECO stage (the side lane takes 365)
4                      103           equiv-top-fail (scan-shift-top and its cases take 98)
Whole run              about 1,370   23 min, against 1,971 s (33 min) for the serial run
=====================  ============  ===================================================================

A run of the new ``run_steps.sh`` with stand-in targets that slept for the same times (scaled down 40 times)
ended after the equivalent of 1,383 s. The top's ECO stage is 654 s of the estimate, or 48%. If it fell back
to about 2 minutes, phase 3 would take about 505 s and the whole run about 835 s (14 minutes). The bench
sequence (647 s at bd35263, with 10 jobs) would still end first.

At bd35263 the landing machine took 2,354 s, 1.19 times this machine's time. At that ratio the estimate is
about 1,630 s (27 minutes) there, or about 1,000 s with a 2-minute ECO stage. In release 1.2 the ratio went the
other way (978 s there against 1,130 s here), so the ratio is not a firm guide.

What was checked
----------------

* For each phase, a copy of the bd35263 build was cut back to what the earlier phases make, and ``make -n
  --trace`` listed what each step would build. No file is built by two lanes of one phase, and no step builds
  a file of an earlier phase. The netlists behind ``FORCE`` (``layout.v`` and the partition's ``route.v``)
  are older than their databases at the start of phase 4, so they are kept as they are.
* The stand-in run was also made with planted failures. With ``views`` failing, phases 2 to 4 ran their lanes
  in turn and every step ran (16 passed, 16 failed). A failure of ``ci-bench`` left the flow's phases running
  side by side. A failure of ``check-clamps`` made phase 4 run in turn.
* Seven cheap checks (both flow checks, the grid sources, the planted flow faults, the clamps, and both
  floorplan checks) were run in two phases of three and four lanes on that build. They gave the same verdicts
  as before, and no digest or database changed.

Not checked: the wall time itself, the memory taken by the early runs beside the top's ECO stage, and how
the bench's sign-off run behaves with 6 jobs. These wait for the first whole CI run with this schedule.

Run at 65a96c1
--------------

``make ci`` from a clean clone of 65a96c1 (release 1.4's flow, with spare cells): 33 passed, 0 failed, wall time
3,362 s. The machine was shared for the first 40 minutes with the own checks and the hand-off of the release
run, so the time does not measure the schedule. Step times from that run:

=============================  =======  =====================================================
Step                           Seconds  Note
=============================  =======  =====================================================
ci-bench                       855      bench sequence, 6 jobs
eco, views                     175      phase 1
top-place                      100      phase 2
top-eco                        993      phase 3, the top's clock, route and ECO stages
part-early, top-early          435      phase 3, side lane
scan-shift-top-fail            1,693    phase 4; 79 s at bd35263, not looked into
scan-shift-top                 379      phase 4
equiv-top-fail                 133      phase 4
=============================  =======  =====================================================

The target of 25 minutes is therefore not yet shown by a whole run.

Runs at dc5a0fe and fc6ca1c
---------------------------

The CI run at the landing of 66009b7 passed in 1,750 s. ``make ci`` from a clean clone of dc5a0fe, with the
machine to itself, took 1,755 s (33 passed). Its longest lane was the flow and then phase 4:

=============================  =======  =====================================================
Step (dc5a0fe)                 Seconds  Note
=============================  =======  =====================================================
ci-bench                       735      bench sequence, ended after about 800 s in all
eco, views                     92       phase 1
top-place                      55       phase 2
top-eco                        711      phase 3 (part-early and top-early beside it, 247)
scan-shift-top                 185      phase 4
scan-shift-top-fail            693      phase 4, after scan-shift-top in the same lane
=============================  =======  =====================================================

scan-shift-top-fail ran scan-shift-top again, since that is its phony prerequisite and the lane calls make once
per step (about 270 s), and then its three cases in turn: isolation_unforced stops at its first lost bit (15 s of
simulation), while entry_late and clamp_bypassed must shift every chain in full to show that only the trace
sees them (229 and 179 s of simulation). CI now runs ``scan-top-cases`` in that place, which runs the three
cases with make -j3 on the table and netlist that scan-shift-top left, and fails when they are missing.
``scan-shift-top-fail`` keeps its prerequisite and runs its cases the same way.

``make ci`` from a clean clone of fc6ca1c, with the machine to itself: 33 passed, 0 failed, wall time 1,274 s
(21 minutes). Step times that moved: top-eco 667 s, scan-shift-top 268 s, scan-top-cases 188 s, ci-bench 687 s.
The flow lane ends last, with the bench sequence about 500 s ahead of it. This machine ran the dc5a0fe clone
within 5 s of the landing's CI time for 66009b7, but the ratio has moved both ways before (section Expected
times), so the target is shown only by a landing's run.

``make ci`` from a clean clone of bdba31e, which adds the trial spare ECO's targets and the equivalence changes
outside CI's steps: 33 passed, 0 failed, wall time 1,264 s.
