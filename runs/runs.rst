Runs
====

Each row is a run that decided something. Slack is at the slow corner for setup and the fast corner for hold, in
ps. Overflow is the placer's final density overflow until the partition is routed, and the DRC count is the
router's. Area is standard-cell area (taps included) plus SRAMs, in um2.

==========  ===============  =====================  ======  ======  =========  ========  ======  ===============
Date        Level            Stage reached          WNS     TNS     Hold       Overflow  DRC     Area
==========  ===============  =====================  ======  ======  =========  ========  ======  ===============
2026-12-21  prc_partition    synthesis              -60.1   -5812   (none)     (none)    (none)  12,488
2026-12-21  prc_partition    placement              +26.5   0       -9.8 [1]   0.099     (none)  13,337
2026-12-21  prc_partition    clock tree             +12.3   0       +6.5       (none)    (none)  13,469
2026-12-21  halimede_prc     placement              -834.9  -40690  -9.3 [1]   0.095     (none)  14,018 [2]
2026-12-21  prc_partition    routing, 190 x 156     +0.4    0       +6.5       (none)    0       13,977 [3]
2026-12-21  prc_partition    routing, 170 x 130.4   -12.1   -119.5  +8.1       (none)    0       13,950
2026-12-21  prc_partition    ECO of the row above   +0.3    0       +10.5      (none)    0       13,957
2026-12-21  prc_partition    routing, 170 x 130.1   +11.8   0       +7.6       (none)    0       14,020 [4]
2026-12-21  halimede_prc     placement, scan        -357.0  -24272  -5.3 [1]   0.094     (none)  14,170 [2]
2026-12-21  halimede_prc     clock tree             -457.2  -39181  -6.1       (none)    (none)  15,458 [2]
2026-12-21  halimede_prc     placement, scan        -356.6  -9389   -5.1 [1]   0.095     (none)  14,317 [5]
2026-12-21  halimede_prc     clock tree             -393.7  -18656  -2.7       (none)    (none)  15,572 [5]
2026-12-21  both, flat       clock tree [6]         -8.8    -70     +1.3       (none)    (none)  (none)
2026-12-21  both, flat       routing [6]            -48.2   -3959   -0.4       (none)    (none)  (none)
2026-12-21  prc_partition    routing, 170 x 130.1   +13.5   0       +5.4       (none)    0       13,988 [7]
2026-12-21  prc_partition    sign-off (FAIL)        +18.3   0       +4.3       (none)    0       13,988 [7]
2026-12-21  halimede_prc     placement, new RTL     -14.0   -143    -4.8 [1]   (lost)    (none)  14,340 [8]
2026-12-21  halimede_prc     clock tree             +1.2    0       +5.0       (none)    (none)  15,782 [8]
2026-12-21  halimede_prc     clock tree             -49.3   -2645   +2.6       (none)    (none)  15,467 [8]
2026-12-21  halimede_prc     global route overflow  (none)  (none)  (none)     66,807    (none)  (none) [8]
2026-12-21  halimede_prc     placement, 120 um      +1.1    0       -5.8 [1]   0.095     (none)  14,468 [9]
2026-12-21  halimede_prc     clock tree             -45.0   -1941   +6.3       (none)    (none)  15,785 [9]
2026-12-21  halimede_prc     global route           -78.0   (none)  -5.8       0         (none)  (none) [9]
2026-12-21  halimede_prc     routing past the gate  -48.2   -3872   -0.4       (none)    0       16,149 [9]
2026-12-21  halimede_prc     ECO of the row above   -33.3   -399    +7.4       (none)    0       16,376 [9]
2026-12-21  halimede_prc     placement, frozen RTL  -55.9   -4695   -5.8 [1]   (none)    (none)  14,706 [10]
2026-12-21  halimede_prc     clock tree             -68.4   -6996   +2.7       (none)    (none)  16,125 [10]
2026-12-21  halimede_prc     routing                -18.6   -261    -0.1       0         0       16,886 [10]
2026-12-21  halimede_prc     ECO of the row above   -13.0   -76.5   +2.7       (none)    0       17,030 [10]
2026-12-21  halimede_prc     sign-off (FAIL)        -16.3   -84.6   +2.0       (none)    0       16,376 [11]
2026-12-21  halimede_prc     routing                +0.4    0       +8.6       0         0       16,366 [12]
2026-12-21  both, flat       ECO, frozen RTL [13]   +2.7    0       +7.1       (none)    (none)  (none)
2026-12-21  halimede_prc     sign-off (FAIL) [14]   +9.5    0       -77.7      (none)    0       11,304 [14]
2026-12-21  halimede_prc     placement, closure     +21.8   0       +4.4 [1]   (none)    (none)  15,040 [15]
2026-12-21  halimede_prc     clock tree             -39.5   -1221   +6.3       (none)    (none)  16,726 [15]
2026-12-21  halimede_prc     global route           -68.1   (none)  +1.2       0         (none)  (none) [15]
2026-12-21  halimede_prc     routing past the gate  -53.3   -1267   -2.6       (none)    0       17,406 [15]
2026-12-21  halimede_prc     ECO of the row above   -52.2   -1242   +2.4       (none)    0       17,459 [15]
2026-12-21  prc_partition    sign-off (PASS) [16]   +18.3   0       +4.3       (none)    0       13,988 [16]
2026-12-22  halimede_prc     sign-off (FAIL) [17]   -46.9   -749    +0.5       (none)    0       17,319 [17]
2026-12-22  halimede_prc     clock tree, stock      +12.4   0       +3.7       (none)    (none)  (none) [18]
2026-12-22  halimede_prc     routing                +7.5    0       +1.4       0         0       (none) [18]
2026-12-22  halimede_prc     placement, new names   -23.4   (none)  +5.6 [1]   (none)    (none)  (none) [19]
2026-12-22  halimede_prc     clock tree             +8.2    0       +6.6       (none)    (none)  (none) [19]
2026-12-22  halimede_prc     global route           -35.1   (none)  +9.1       0         (none)  (none) [19]
2026-12-22  halimede_prc     routing                -12.9   (none)  +4.8       (none)    0       (none) [19]
2026-12-22  halimede_prc     ECO, routed repair     +3.5    0       +5.1       (none)    0       (none) [19]
2026-12-22  halimede_prc     sign-off, partial      +9.4    0       +3.8       (none)    0       (none) [20]
2026-12-22  prc_partition    sign-off (PASS) [21]   +18.3   0       +4.3       (none)    0       13,907 [21]
2026-12-22  halimede_prc     sign-off (PASS) [21]   +9.4    0       +3.8       (none)    0       16,055 [21]
2026-12-22  prc_partition    sign-off (PASS) [22]   +18.3   0       +4.3       (none)    0       13,907 [21]
2026-12-22  halimede_prc     sign-off (PASS) [22]   +9.4    0       +3.8       (none)    0       16,055 [21]
2026-12-22  prc_partition    sign-off (PASS) [23]   +18.3   0       +4.3       (none)    0       13,907 [21]
2026-12-22  halimede_prc     sign-off (PASS) [23]   +9.4    0       +3.8       (none)    0       16,055 [21]
2026-12-22  prc_partition    sign-off (PASS) [24]   +18.3   0       +4.3       (none)    0       13,907 [21]
2026-12-22  halimede_prc     sign-off (PASS) [24]   +9.4    0       +3.8       (none)    0       16,055 [21]
2026-12-22  halimede_prc     ECO 1.1, first run     -34.2   (none)  +5.0       (none)    0       (none) [25]
2026-12-22  halimede_prc     ECO 1.1, setup repair  +3.5    0       +5.0       (none)    0       (none) [25]
2026-12-22  prc_partition    sign-off (PASS) [26]   +18.3   0       +4.3       (none)    0       13,907 [21]
2026-12-22  halimede_prc     sign-off (PASS) [26]   +9.4    0       +3.8       (none)    0       16,055 [21]
2026-12-22  halimede_prc     ECO sign-off (PASS)    +9.4    0       +3.8       (none)    0       16,082 [26]
2026-12-22  prc_partition    sign-off (PASS) [27]   +18.3   0       +4.3       (none)    0       13,907 [21]
2026-12-22  halimede_prc     sign-off (PASS) [27]   +9.4    0       +3.8       (none)    0       16,055 [21]
2026-12-22  halimede_prc     ECO sign-off (PASS)    +9.4    0       +3.8       (none)    0       16,082 [27]
2026-12-23  halimede_prc     clock tree [28]        -7.5    -18.6   +0.5       (none)    (none)  15,683
2026-12-23  halimede_prc     global route [28]      -38.8   (none)  +0.4       0         (none)  (none)
2026-12-23  halimede_prc     routing [28]           -15.2   -45.3   -12.1      (none)    0       15,689
2026-12-23  halimede_prc     ECO of the row above   +17.8   0       +4.0       (none)    0       15,737 [28]
2026-12-23  prc_partition    sign-off (PASS) [29]   +18.3   0       +4.3       (none)    0       13,907 [21]
2026-12-23  halimede_prc     sign-off (OPEN) [29]   +22.1   0       +2.1       (none)    0       15,737 [29]
2026-12-23  prc_partition    placement [30]         +24.3   0       +1.9       unread    (none)  13,796
2026-12-23  prc_partition    clock tree [30]        +15.3   0       +0.0       (none)    (none)  13,900
2026-12-23  prc_partition    routing [30]           +10.8   0       -0.4       (none)    0       13,901
2026-12-23  prc_partition    ECO of the row above   +15.7   0       +4.2       (none)    0       13,902 [30]
2026-12-23  halimede_prc     placement [30]         +31.4   0       +7.6       unread    (none)  14,983
2026-12-23  halimede_prc     clock tree [30]        -32.0   -61.5   +0.4       (none)    (none)  15,674
2026-12-23  halimede_prc     routing [30]           -24.0   -51.3   -9.3       (none)    0       15,682
2026-12-23  halimede_prc     ECO of the row above   +27.1   0       +4.3       (none)    0       15,893 [30]
2026-12-23  prc_partition    sign-off (PASS) [31]   +20.0   0       +3.4       (none)    0       13,822 [21]
2026-12-23  halimede_prc     sign-off (PASS) [31]   +37.0   0       +3.1       (none)    0       15,753 [21]
2026-12-23  prc_partition    sign-off (PASS) [32]   +20.0   0       +3.4       (none)    0       13,822 [21]
2026-12-23  halimede_prc     sign-off (PASS) [32]   +37.0   0       +3.1       (none)    0       15,753 [21]
2026-12-23  prc_partition    sign-off (FAIL) [33]   +20.1   0       +3.0       (none)    0       13,949 [21]
2026-12-23  prc_partition    placement [34]         +21.1   0       +1.9       unread    (none)  13,861
2026-12-23  prc_partition    clock tree [34]        +12.5   0       +0.4       (none)    (none)  13,957
2026-12-23  prc_partition    routing [34]           +6.1    0       -3.8       (none)    0       13,958
2026-12-23  prc_partition    ECO of the row above   +14.8   0       +4.1       (none)    0       13,960 [34]
2026-12-23  halimede_prc     placement [34]         +30.2   0       +7.6       unread    (none)  15,183
2026-12-23  halimede_prc     clock tree [34]        +15.6   0       +0.3       (none)    (none)  15,838
2026-12-23  halimede_prc     routing [34]           +13.2   0       -12.3      (none)    0       15,902
2026-12-23  halimede_prc     ECO of the row above   +18.6   0       +4.1       (none)    0       15,954 [34]
2026-12-23  prc_partition    sign-off (PASS) [35]   +20.2   0       +1.6       (none)    0       13,881 [21]
2026-12-23  halimede_prc     sign-off (PASS) [35]   +23.2   0       +1.6       (none)    0       15,814 [21]
2026-12-24  halimede_prc     sign-off, some [36]    -38.8   (n/a)   +4.5       (none)    (n/a)   (not read)
2026-12-24  halimede_prc     sign-off, some [37]    +28.0   (n/a)   +1.0       (none)    (n/a)   (not read)
2026-12-24  prc_partition    sign-off (PASS) [38]   +20.2   0       +1.6       (none)    0       13,881 [21]
2026-12-24  halimede_prc     sign-off (PASS) [38]   +28.0   0       +1.0       (none)    0       15,773 [21]
2026-12-24  halimede_prc     DRC draws 2, 3 [39]    (n/a)   (n/a)   (n/a)      (none)    0       (not read)
2026-12-25  halimede_prc     spare ECO trial [40]   +18.5   0       +4.6       (none)    0       (not read)
2026-12-25  halimede_prc     sign-off, some [41]    +28.0   (n/a)   +1.0       (none)    0       (not read)
==========  ===============  =====================  ======  ======  =========  ========  ======  ===============

[1] Ideal clocks, before the clock tree and hold repair.

[2] Top cells and CSI SRAMs, partitions excluded; placeholder partition views, so an estimate.

[3] LANES 12 from this row on. The partition rows above are at LANES 10.

[4] The frozen outline, with the RTL of 770a2d2 (row-sum selects a cycle early, lane operand copies, rst_n
registered at the pin).

[5] The partition's own views at the frozen outline (172.26 x 132.3 um) and the netlist of the top's synthesis
target; the die is 357.70 x 358.83 um. Top cells and CSI SRAMs only.

[6] Both levels timed flat in every mode, with the partition's sign-off netlist and SPEF under each of its four
instances: first the top's clock tree database with wires estimated from its placement, then its routed
database and SPEF. Hold is between registers. Port paths are left to the top's own sign-off, because a flat
session counts port budgets from the mean clock arrival over both levels (stream input hold reads -14.3 ps).

[7] RTL of 7bfaa3d (25-bit lane products, 27-bit row sums). The sign-off row gives the command's own slack.

[8] The top with the pipelined ZF engine and the registered stream ready, on the 92 um spine. The overflow
is global routing's, in tracks.

[9] A spine of 445 rows (120.15 um) with 80 um between the CSI SRAMs, and the partition views of 7bfaa3d. The
die is 357.70 x 386.91 um. The global route row is after its repair, and the route stage stops there. The two
rows below it were run by hand past that gate.

Records: ``prc_partition_first_synthesis.rst``, ``prc_partition_first_placement.rst``,
``halimede_prc_first_placement.rst``, ``prc_partition_first_route.rst``, ``prc_partition_outline.rst``,
``halimede_prc_scan.rst``, ``halimede_prc_clock_tree.rst``, ``halimede_prc_levels.rst``,
``prc_partition_signoff.rst``, ``halimede_prc_route.rst``, ``halimede_prc_frozen_route.rst``,
``halimede_prc_signoff.rst``, ``halimede_prc_levels_final.rst``.

[10] The RTL frozen at fb0e5e6 with the ungated SRAM clocks (76aab24), from a clean checkout; record
``halimede_prc_frozen_route.rst``. Area is the top's cell area with taps (9,120 to 11,444 um2) plus the two CSI
SRAMs (5,586 um2).

[11] The sign-off command's own slack on the layout of the row marked "ECO of the row above" with note [9].

[12] The RTL of note [9] through the committed flow with the placement regions kept apart and the CSI SRAMs
on ungated clock nets; it passed the route stage's gate (-6.6 ps at global route). Not signed off.

[13] The ECO stage of note [10] with the partition's passing sign-off run under each instance, in every mode.
WNS, TNS and hold are between registers; the port paths (-41.8 ps setup, -25.8 ps hold) are left to the top's
own sign-off, as in note [6]. Record ``halimede_prc_levels_final.rst``.

[14] The sign-off command's whole run on the layout of note [10] (halimede_prc_signoff_frozen.rst). Hold is the
worst of every mode and corner (shift, scan_in[11]); area is the standard-cell area of the sign-off report.

[15] The top with every closure change (RTL, flow, mesh, chain order) from an existing partition, record
``halimede_prc_integration.rst``; routed with the global-route window at 12% of the period. Area is cell area
with taps plus the two CSI SRAMs (5,586 um2).

[16] The partition's second whole run, on the same GDS, against the closure RTL's files; record
``prc_partition_signoff_final.rst``.

[17] The sign-off command's whole run on the ECO stage of note [15] after the port nets were renamed (b3c6194),
record ``halimede_prc_signoff_final.rst``. Setup is between registers (scan_out in bypass reads -133.1 ps,
since fixed in the constraints); TNS is the command's sum over the missing endpoints.

[18] The stock clock tree from the committed placement of note [15]'s flow, with the rest of the flow unchanged
(record ``halimede_prc_clock_tree_stock.rst``). The ECO stage of the old flow kept +7.5 ps and +4.1 ps.

[19] The committed flow with the stock tree and the output port buffers named at the source, which changed the
placer's draw; the ECO row is the routed repair on the shift-mode ECO stage's database, with the SRAM clock
buffers. Area is the top's cell area within its rows (design figures) plus nothing for the SRAMs.

[20] ``--only slack,electrical,clocks`` on the layout of note [19]; setup is the worst of every mode at SS, hold
at FF.

[21] ``make signoff`` from a clean checkout of d9aa2c0, both levels with ``--record`` and the own checks, 63
minutes (record ``halimede_prc_release.rst``). Area is the sign-off report's standard-cell area plus the SRAMs
(8,426.9 um2 in the partition, 5,586 um2 at the top).

[22] ``make signoff`` from a clean checkout of 77c2b95 (the bench after the release; no RTL, constraint or flow
change), both levels with ``--record`` and the own checks, 60 minutes (record ``halimede_prc_signoff_bench.rst``).
The layouts are byte-identical to those of note [21].

[23] ``make signoff`` from a clean checkout of ab1b29a (the bench with its twelfth run; no RTL, constraint or
flow change), both levels with ``--record`` and the own checks, 48 minutes (record
``halimede_prc_signoff_fault_runs.rst``, which also gives the run at f46d164 that failed the isolation
simulation's X scan). The layouts are byte-identical to those of note [21].

[24] The sign-off command with ``--release`` at each level on the build of note [23], without ``--record``; the
record check compared every figure with ``runs/signoff.csv``.

[25] Release 1.1, the per-chain transmit mute as an ECO on the routed 1.0 top (record ``halimede_prc_eco.rst``).
The flow's own figures after the ECO stage. The first run had design repair alone on the new cells; the second
adds setup repair on them, and its slack is the 1.0 top's.

[26] ``make signoff`` from a clean checkout of 914d24d: the partition, the 1.0 top and the ECO top with
``--record``, and the own checks on both tops, 81 minutes (record ``halimede_prc_eco.rst``). The partition and
1.0 top layouts are byte-identical to those of note [21]. The ECO row's area is its standard-cell area plus the
SRAMs.

[27] ``make signoff`` from a clean checkout of 4856b1c (records and README after note [26]; tag ``v1.1``), the same
verdicts, figures and layouts as note [26], 84 minutes.

[28] Release 1.2, the top rebuilt from release 1.1's RTL with the clock plan of the specification's section
Clock tree (record ``halimede_prc_release_1_2.rst``, cause record ``halimede_prc_hold_classes.rst``). The rows
are those of the signed-off layout, trial x22 of the record, whose DEF the sign-off run rebuilt byte for byte.
Detailed routing started at -38.8 ps, inside the route stage's gate of 6% of the period.

[29] ``make signoff`` from a clean checkout of 76129ca (tag ``v1.2``), 55 minutes. The top is OPEN on its
power goal alone (318.03 mW against 318.0, listed in signoff/pending); every other check and the 13 own checks
passed.

[30] Release 1.3: the partition laid out again with its clock plan and gated SRAM clocks (trial p12 of record
``prc_partition_release_1_3.rst``, cause record ``prc_partition_cause_1_3.rst``), and the top rebuilt by its
flow of release 1.2 on the partition's new views with the shift-mode ECO margin (trial t2). The rows are the
flow's own summaries of the signed-off layouts, from the run of note [32], whose DEFs equal those trials' byte
for byte. The top's shift-mode ECO stage sits between its routing and ECO rows. The placer's overflow ("unread")
was not read from these logs.

[31] ``make signoff`` from a clean checkout of 5e9ba2f, 57 minutes: SIGNOFF PASS at both levels (the top with
goals 11 of 11), own checks 13 passed, 1 failed. The top's equivalence proof did not start: the folding of
the gate copies stopped at a copy whose enable repair had rebuilt in other cells. The fix is 2e0f98d (record
``prc_partition_release_1_3.rst``). Its build folder did not survive a change of machine; its verdicts, figures
and DEF digests were noted at the time.

[32] ``make signoff`` from a clean checkout of 2e0f98d (tag ``v1.3``), 129 minutes with DRC draws and other
runs sharing the machine: SIGNOFF PASS at both levels, own checks 14 of 14. Area is the sign-off report's
standard-cell area plus the SRAMs, as in note [21]. The layouts equal those of note [31] byte for byte.


[33] Release 1.4's first release run, ``make signoff`` from a clean checkout of b8683db: the partition with spare
cells passed 26 checks and failed its goals on cell area (5,522.3 um2 against 5,505.6), and the run stopped
there. The route stage's setup repair had run at +1.05 ps of slack (record ``release_1_4.rst``, run L3).

[34] Release 1.4: both levels laid out again from placement with spare cells (runs L6 and L7 of record
``release_1_4.rst``). The rows are the flow's own summaries from the run of note [35], whose DEFs equal those
runs byte for byte. Area includes the spare cells.

[35] ``make signoff`` from a clean checkout of 9708a32 (tag ``v1.4``): SIGNOFF PASS at both levels (the top
with goals 11 of 11). Its own checks ran at 837c2fb on the same build after two check scripts learned to judge
spare flops apart (record ``release_1_4.rst``).

[36] The top laid out again by ``make`` from the RTL with the four port fixes (record
``halimede_prc_port_faults.rst``), at 1b489b7's RTL in a build that was not clean, then ``signoff run`` with only
slack, clocks, electrical, sdc, constrained and exceptions: FAIL on one endpoint, output setup in shift mode at
SS from trst_n to tdo, -38.8 ps. Every other slack item passes (func setup at SS +28.0 ps, hold +4.5 ps); the
flow's ECO stage gave setup +18.3 ps and hold +5.2 ps. Not a release run; the rest of the sign-off was not run.

[37] The top's shift ECO stage with its own driver for tdo's reset gate (record ``halimede_prc_port_faults.rst``),
at 4482ca9 in a build that was not clean, then ``signoff run`` with only slack, clocks, electrical, sdc,
constrained and exceptions: all pass, the worst setup at SS +28.0 ps and the worst hold +1.0 ps (shift mode, FF).
The flow's ECO stage gave setup +18.5 ps and hold +4.7 ps. Not a release run.

[38] ``make signoff`` from a clean checkout of 7e6e86e (tag ``v1.5``), 74 minutes: SIGNOFF PASS at both levels
(the top with goals 11 of 11) and own checks 15 of 15 (record ``halimede_prc_port_faults.rst``). The top's DEF
equals run [37]'s and the partition's equals release 1.4's byte for byte.

[39] ``signoff run`` with only drc and ``--seed 2``, then ``--seed 3``, on the build of run [38]: PASS both, 281
of 1,404 windows each.

[40] ``make spare-eco`` on the build of run [38]: IDCODE version 0x1 to 0x2 with 17 spare cells, 40 nets routed
again, no router violation and no cell moved (record ``halimede_prc_spare_eco.rst``). The slacks are the
flow's timing after the ECO. Not a release run.

[41] ``signoff run signoff/halimede_prc_spare_eco.toml`` on the layout of run [40], with only frozen, placement,
routing, antenna, parasitics, slack, electrical and clocks, frozen again alone after its configuration had
listed the routing layers as frozen, then drc and lvs: all pass (antenna N/A), 559 nets rerouted against the
release's final DEF, slack as the release. The function checks were not run.
