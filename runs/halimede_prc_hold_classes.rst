halimede_prc: where the hold buffers of release 1.1 come from
==============================================================

Release 1.1's top carries 5,862 hold buffers (instances named ``hold*`` in its final layout: 4,173 BUFx2_R,
1,686 BUFx4_R and 3 BUFx2_L, 476.5 um2 or 4.5% of the top's cell area). The figure of 6,634 in the clock-tree
record (``halimede_prc_clock_tree.rst``) came from an earlier netlist and is the one the release 1.2 goal
halves. We read the routed database of the 1.0 top, which release 1.1's ECO changed by 228 cells and no hold
buffer, from the build of the ``make signoff`` run at 4856b1c, with its extracted parasitics.
``flow/halimede_prc/hold_classes.tcl`` (since release 1.3 ``flow/lib/hold_classes.tcl``, for both levels) charges each hold buffer to the worst hold path through it at the fast
corner and classes that path by its ends. For a path between two registers it also finds the cell where the
launch and capture clock paths part, and gives the clock arrival after that cell on each side and the number
of cells on the capture side below it.

By class
--------

=================================  =====  =======  ==========  ===========  ==============  =====
Class                              Ends   Buffers  Launch, ps  Capture, ps  Derates, ps     Depth
=================================  =====  =======  ==========  ===========  ==============  =====
Pass-through line, stage to stage  1,463  1,617    79.1        80.5         8.4             4.9
CSI SRAMs (into or out of)         516    1,487    93.6        126.3        11.6            6.7
Shift paths (SI)                   1,047  1,223    82.0        82.8         8.7             5.0
Ports                              396    983      (none)      (none)       (none)          (none)
Corner turn, stage to stage        231    231      80.0        80.1         8.4             4.8
ZF engine                          153    206      112.7       115.7        12.0            6.5
Pass-through to gather             70     70       65.3        68.0         7.0             4.0
Status to TAP, and two others      25     45       (mixed)     (mixed)      7.0 to 16.1     3 to 9
=================================  =====  =======  ==========  ===========  ==============  =====

Launch and capture are the mean clock arrivals at the fast corner after the point where the two clock paths
part, and the derates are what 5% early on the first and 5% late on the second take from hold there. Depth is
the number of cells between that point and the capture register.

Neighbouring registers of the pass-through line, the corner turn and the scan chains part about five cells and
80 ps above their flops. The clock stage copied every gate once for each 40 um column of its flops and then
built a tree of one to three buffers under each copy, so two stages of the line that sit side by side hang on
different copies whose trees part at the level above them. With 8 ps of hold uncertainty and 8.4 ps of derates,
a flop-to-flop path of one stage needs about 17 ps beyond the flop's own hold time, and the copies' trees gave
it only the clock-to-output delay.

The SRAM class is the 50 ps hold requirement at the CSI SRAM inputs, paid with three BUFx2 cells an input
(1,487 for 516 pins), on top of SRAM clock pins that parted from their source registers' clocks 6.7 cells
up. The port class comes from the port budgets: an input's minimum delay of 0 is counted from a register
near the mean clock arrival, and the timer gives no common-path credit between that reference and the capture
register, so the full 5% of about 270 ps falls on both sides. A stream input shows it::

    254.24  254.24   clock network delay (propagated)        stream1_data[5], reference register
    291.72  291.72   clock network delay (propagated)        u_ingress.stream[1].data_q[5]
      0.00  299.72   clock reconvergence pessimism

By stage
--------

=====================================  =======  =======================================================
Stage                                  Buffers  What the log shows
=====================================  =======  =======================================================
Clock tree, inside setup repair        138      112 ends failing, worst -39.7 ps
Clock tree, hold repair                3,285    750 ends failing, worst -36.2 ps, padded to +6.6 ps
Route, first hold repair               21       8 ends failing, worst -10.9 ps (stream0 inputs)
Route, hold repair with 5 ps margin    2,392    no end failing (worst +0.03 ps), padded to +9.06 ps
Route, after setup repair              70       50 ends below the margin
ECO, routed repair                     40       four rounds, margin 5 ps (about 40)
=====================================  =======  =======================================================

The route stage's 5 ps margin alone took 2,392 buffers and 547 resized cells at ends that all met hold. At
sign-off the top's hold slack was +3.8 ps against +5.1 ps at the end of the ECO stage, so the flow read hold
1.3 ps better than sign-off. Of the clock stage's 3,285, most went to the 750 failing ends, and the rest
padded ends that met narrowly.

Power at TT
-----------

The workload power of the whole design was 320.6 mW in that run, of which 272.1 mW are the four partitions,
which stay as they are. The top's 48.4 mW, by group, from sign-off's per-instance report
(``power/instances.tsv``):

==================================================  =========  ========
Group                                               Instances  mW
==================================================  =========  ========
Registers (internal power, mostly the clock pin)    15,595     16.41
Clock buffers (1,327; 757 of them below the gates)  1,327      10.78
Clock gates, with their 268 copies                  447        1.74
Hold buffers                                        5,862      1.21
Other logic                                         38,904     10.44
CSI SRAMs                                           2          7.85
==================================================  =========  ========

The clock network with the registers' clock pins is 28.9 mW, 60% of the top. Of the clock buffers, 294 are
BUFx12f on the main tree (4.8 mW), and the 757 buffers of the trees below the gates take 3.9 mW. The goal of
318.0 mW asks 2.6 mW of the top, which the hold buffers alone cannot give.

What follows for the clock plan
-------------------------------

1. Gates are copied at the leaves: each copy drives a cluster of at most 16 neighbouring flops with no
   buffer below it, so that neighbouring registers share the tree down to its last buffer and part one cell
   above their flops. This also removes the trees below the gates.
2. Each CSI SRAM takes its clock from the last-level net that clocks most of the registers driving its
   inputs, so its clock parts from theirs at that net.
3. The shift paths walk each last-level buffer's flops together, then each gate copy's flops in turn.
4. Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), one of which covers an SRAM input's
   50 ps in place of three BUFx2.
5. Hold is mended only where it misses at the tree and global-route stages, and the margin for extraction
   (2 ps, from the 1.3 ps between the flow and sign-off) is kept at the ECO stage on extracted wires.
6. The port budgets, the uncertainty and the derates stay. The port class is paid as before, with the
   delay cells.

The release 1.2 top
-------------------

The same script on the final layout of release 1.2 (the trial x22 of ``halimede_prc_release_1_2.rst``, whose
DEF the sign-off run rebuilt byte for byte):

=================================  =====  =======  =======================
Class                              Ends   Buffers  Release 1.1 buffers
=================================  =====  =======  =======================
CSI SRAMs (into or out of)         302    1,088    1,487
Ports                              377    772      983
Shift paths (SI)                   115    135      1,223
Pass-through line, stage to stage  65     67       1,617
ZF engine                          2      2        206
Corner turn and the rest           0      0        346
Total                                     2,064    5,862
=================================  =====  =======  =======================

The stage-to-stage classes have all but gone. What is left is the SRAM inputs' own hold requirement and the
ports' budgets, which the clock plan does not change. The paths that still need buffers part higher in the tree
than before (depth 5 to 7), since they are the ones that cross between last-level buffers.
