==========================
halimede-prc specification
==========================

halimede-prc is the transmit precoder of the 802.11ay access-point baseband. It takes four
frequency-domain streams from the FFT blocks, multiplies every bin by a 4x4 complex precoder that is
chosen per group of four bins, and hands four transmit chains to the IFFT blocks. It is built in ASAP7
for 1.41 GHz at the slow corner (SS, 0.63 V, 100 C), with 26 SRAMs on two supply rails.

The ports, registers and packet formats are given in the interface specification, and the faults
found in the plan, with their fixes and the tests that cover them, in the design review.


Function
========

Each stream and each chain is a valid/ready port that carries one beat of four bins per transfer. A
bin is a complex value of 12-bit I and 12-bit Q, and a block holds up to 1,024 bins (256 beats, two
bonded channels). Beat n of a block carries bins 4n to 4n+3 and is called group n. Blocks are data,
training or guard blocks. Data blocks are precoded. Training and guard blocks pass through a fixed
spatial map.

For every data bin b of group n, chain m carries

.. math::

   y_m[b] = \sum_{k=0}^{3} W_n[m][k] \, x_k[b]

where :math:`x_k[b]` is bin b of stream k and :math:`W_n` is the precoder of group n. All four bins of
a group share one precoder.

The top level, ``halimede_prc``, is always on and does five things:

* it corner-turns the streams, so that bin b goes to partition b mod 4,
* it gathers the partitions' results and puts them back in chain order,
* it passes training and guard blocks (and every block while the partitions are off) along a
  pass-through line,
* it parses the feedback stream, which carries channel state (CSI) records and configuration packets,
  into two CSI SRAMs,
* it runs a regularized zero-forcing engine that turns each group's 4x4 channel into a precoder and
  writes it to the shadow bank of every partition.

The partition, ``prc_partition``, is hardened once and placed four times (``u_part0`` to ``u_part3``).
Partition p owns every bin b with b mod 4 = p, so it sees one bin of each group, from all four streams
at once. It holds an active and a shadow set of precoders, one 384-bit matrix per group, and applies
the active set with LANES complex multiply-accumulate lanes. The four partitions together form the
switched power domain on VDD_PRC. When the access point runs single-user or idle, the power controller
switches that rail off and the top sends stream k straight to chain k.

Because group n lands one bin in each partition, every partition needs the same precoder at the same
address. The engine therefore writes each precoder to all four partitions at address n in the same
cycle, and the four coefficient stores always hold identical sets.

The block is built with LANES = 12. The sections below give the rules for the whole range of LANES
(5 to 12) where they depend on it, and the figures at 12. They describe the RTL as frozen at commit
fb0e5e6, with the three changes that the top's first sign-off run called for (stream ready, the reset
synchronizers' test bypass and the MBIST compare, rows F5 to F7 of the design review). That is release
1.0. Release 1.1 adds a transmit mute per chain, made as an ECO on the routed top of release 1.0 (see
Chains, and rows M1 to M9 of the design review).


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - level
     - unit
     - job
   * - top
     - stream ingress
     - holding register per stream, join of the four streams, credit gate, registered stream ready,
       block framing, path and map of each block
   * - top
     - corner turn
     - sends beat position p of every stream to partition p as one 96-bit vector, with its group
       index and bank, holds every register that drives a partition input pin, and relays the
       coefficient writes through one register per partition
   * - top
     - pass-through line
     - fixed-latency delay line from west to east, with the spatial map, for training, guard and
       bypass traffic
   * - top
     - gather
     - clamps every partition output bit under isolation, puts the partitions' bins back into chain
       beats, selects partition or pass-through data, zeros the data of muted chains (release 1.1),
       counts drops per chain
   * - top
     - feedback front end
     - clk_fb interface with the packet-open flag, asynchronous FIFO of 32-bit words into clk_bb
   * - top
     - feedback parser
     - CSI records and configuration packets, configuration registers, fb error counter
   * - top
     - CSI store
     - two 256x256 SRAMs (``u_csi_lo``, ``u_csi_hi``), one record per group, with a BIST port
   * - top
     - ZF engine
     - Gram unit, eliminator and output stage, computes each group's precoder and writes it to the
       four shadow banks
   * - top
     - bank control
     - active bank register, set_ready, the swap and the guard on the retired bank
   * - top
     - power sequencer
     - isolation, partition reset, power handshake, reload request, bypass select
   * - top
     - TAP, status snapshot and MBIST control
     - IEEE 1149.1 TAP on tck, STATUS copy from clk_bb to tck, start and result of every BIST engine,
       and the March C- engine of the CSI store
   * - partition
     - input registers and scheduler
     - registers every input pin, starts the coefficient read, places the vector's 16 products on the
       lanes
   * - partition
     - coefficient store
     - six 256x128 SRAMs, banks 0 and 1 with three 128-bit slices each, and their March C- engine
   * - partition
     - coefficient fan-out
     - holds the matrices and vectors of two consecutive groups (768 + 192 bits) and gives every lane
       its own operand register
   * - partition
     - lanes
     - LANES complex multipliers (12x12-bit I/Q), row sums, rounding and saturation to 12 bits
   * - partition
     - output alignment
     - re-times every bin to the fixed latency


Datapath pipeline
=================

The datapath is counted in clk_bb edges from the edge at which the four streams' beats of a group are
accepted (the last of them, if the streams are skewed) to the edge at which the chain beat is valid in
the egress register. That count, LATENCY, is the same for every bin and every kind of block. The
pass-through line has exactly the same number of stages, so blocks of any kind follow each other at the
chains with the same spacing as at the streams.

S below is SCHED_EDGES, the number of edges that the lane schedule spreads over (see the next section).
At LANES 12, S is 1 and LATENCY is 13.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - edge
     - functional path
     - pass-through line
   * - 0
     - ingress holding registers at the west end of the spine
     - ingress holding registers
   * - 1
     - corner-turn register in the spine, beside the partition's pin edge
     - line stage 1 (streams as they came, with the block's map)
   * - 2
     - partition input register, coefficient read address to the SRAMs
     - line stage 2 (map applied)
   * - 3
     - SRAM read
     - line stages 3 to LATENCY-2
   * - 4
     - SRAM data register
     -
   * - 5
     - lane operand registers (each lane takes its coefficient and sample from one of two groups)
     -
   * - 6, 7
     - complex multiply, two stages
     -
   * - 8
     - row sums of the cycle's products
     -
   * - 9 to 8+S
     - schedule spread, partial row sums carried between cycles
     -
   * - 9+S
     - round, saturate and write the output alignment buffer
     -
   * - 10+S = LATENCY-2
     - partition output register
     -
   * - 11+S = LATENCY-1
     - clamp at the partition pin, then the top's return register
     - line stage LATENCY-1
   * - 12+S = LATENCY
     - gather and source select into the egress register at the east end
     - egress register

Every partition port is registered on both sides of the boundary, so each side has half the period
for the wire. PART_DEPTH = LATENCY - 4 is the partition's own depth from its input register to its
output register (9 at LANES 12).

One bin's path
--------------

Take bin 22 of stream 1 in a data block at LANES 12 (LATENCY 13). It sits in beat 5 (group 5) at
position 2, bits [71:48].

* Edge 0: the last of the four streams' beat 5 (bins 20 to 23 of each) is accepted into the ingress.
* Edge 1: the corner turn builds the vector for ``u_part2``. Bits [71:48] of stream k's beat become
  x[k] at bits [24k+23:24k], so bin 22 of stream 1 is x[1]. The vector carries group 5 and the bank
  that was active when the block started.
* Edge 2: ``u_part2`` registers the vector and sends address 5 to the three slices of that bank.
* Edges 3 to 5: the 384-bit matrix of group 5 is read and registered, and each lane takes its
  operands.
* Edges 6 to 9: the 16 products W[m][k] x[k] are made and summed per row, over at most two cycles.
* Edges 10 and 11: the four row sums are rounded and saturated, and y[m] sits at bits [24m+23:24m]
  of the partition output register.
* Edge 12: each bit passes its clamp and is captured by the top's return register.
* Edge 13: the gather puts y[m] into bits [71:48] of chain m's beat 5, so it leaves as bin 22 of every
  chain, 13 edges after the beat was accepted.


Lane schedule and latency
=========================

A partition completes one vector (one group) in 16 complex products, 4 rows of 4. The lanes run as
a row of product slots, LANES slots per cycle. At full rate, vector v takes slots 16v to 16v+15 in row
order (product p = 4m + k for row m and stream k), so a vector's products can straddle two, three or
four cycles and one cycle can hold products of two groups. The fan-out therefore holds two groups'
matrices and vectors, and each lane selects its own. A row that is split across cycles keeps its
partial sum until the rest arrives.

This is the schedule at LANES 12, with the credit gate (next section) letting vectors in at cycles 0,
1 and 2, and again from cycle 4.

=====  =====================================================================
cycle  lanes 0 to 11
=====  =====================================================================
0      vector 0, products 0 to 11
1      vector 0, products 12 to 15 (lanes 0 to 3), vector 1, products 0 to 7 (lanes 4 to 11)
2      vector 1, products 8 to 15 (lanes 0 to 7), vector 2, products 0 to 3 (lanes 8 to 11)
3      vector 2, products 4 to 15
=====  =====================================================================

The pattern repeats every 4 cycles with 3 vectors, which is LANES/16 vectors per cycle. Every vector
spans two cycles. At LANES 12 the slots move in steps of 4, so a row never straddles two cycles. At
LANES 10, by contrast, vector 1 spans cycles 1 to 3 and its row 3 is split between lanes 8 and 9 of
cycle 2 and lanes 0 and 1 of cycle 3.

The longest span decides the schedule stage. Let r be the slots still owed to earlier vectors when a
vector arrives. The vector ends in cycle floor((r + 15) / LANES) after its first. The credit gate keeps r
at most LANES - 1, and r is always a multiple of g = gcd(16, LANES), so r is at most LANES - g.

=====  ==  =========  ============  ==============  ======  =======  ==========
LANES  g   largest r  longest span  schedule edges  credit  LATENCY  PART_DEPTH
=====  ==  =========  ============  ==============  ======  =======  ==========
5      1   4          4 cycles      3               20      15       11
6      2   4          4 cycles      3               21      15       11
7      1   6          4 cycles      3               22      15       11
8      8   0          2 cycles      1               23      13       9
9      1   8          3 cycles      2               24      14       10
10     2   8          3 cycles      2               25      14       10
11     1   10         3 cycles      2               26      14       10
12     4   8          2 cycles      1               27      13       9
=====  ==  =========  ============  ==============  ======  =======  ==========

Every LANES in the range meets the 16-cycle limit. At the built 12 lanes the latency is 13, so 3 edges
are left for stages that placed timing may ask for. The partition's unit bench walks every state of the
credit gate and the scheduler together for LANES 5 to 12, and an assertion in the scheduler fires if a
vector would miss its slot.


Credit gate
===========

The credit gate sits in the top's ingress and holds data blocks to the rate that the lanes can take.
It keeps a credit c, which is CAP minus the product slots owed to the lanes, with CAP = 16 + LANES - 1
(27 at LANES 12). It resets to CAP. A data group spends its credit in the cycle in which it leaves the
holding registers for the corner turn (the cycle before edge 1). In every cycle

* if a data group leaves for the functional path, c becomes min(c - 16 + LANES, CAP),
* otherwise c becomes min(c + LANES, CAP),

and a data group may leave only when c is at least 16. Every group of a block that takes the
functional path costs credit, whatever its own kind, and the groups of a block on the pass-through path
cost nothing. The credit is kept across block boundaries,
so a data block that follows another data block starts without a bubble.

Stream ready is a register, so the ingress decides in cycle t whether the streams may deliver in
cycle t+1. With c' the credit after cycle t, a data group that completes in t+1 and leaves in t+2 has
enough credit if c' is at least 16 - LANES when no data group leaves in t+1, and at least 32 - LANES
when one does. The ingress sets ready for t+1 from the one of these two tests that applies, so every
data group that it accepts leaves in the cycle after it completes. The kind of a beat is not known
before it arrives, so the test is made for every group. Training and guard groups therefore wait for
credit as well. At a training or guard block that follows a data block this costs at most one cycle
at LANES 8 to 12, two at LANES 6 and 7, and three at LANES 5.

Entering with c at least 16 means at most LANES - 1 slots are owed when the vector arrives, which is
what bounds the span in the table above. Because c only ever moves by LANES or by 16 - LANES, the owed
slots are always a multiple of gcd(16, LANES). The partition keeps the fixed latency for every arrival
pattern that this gate allows, and an assertion in the gate fires if a data group leaves with c below
16.

At LANES 12 and full rate the credit runs 27, 23, 19, 15 and back to 27, and groups leave in the first
three of every four cycles.


Throughput
==========

Each stream delivers LANES/4 bins per cycle in a data block, since every group is four bins of each
stream and LANES/16 groups enter per cycle. Training and guard blocks, and all blocks in bypass, move at
one beat (four bins) per cycle.

=====  ================================  ====================================
LANES  bins per cycle per stream         Gbins/s per stream at 1.41 GHz
=====  ================================  ====================================
5      1.25                              1.76
6      1.5                               2.11
7      1.75                              2.46
8      2.0                               2.82
9      2.25                              3.17
10     2.5                               3.52
11     2.75                              3.87
12     3.0                               4.23
=====  ================================  ====================================

At LANES 12 a full 1,024-bin data block takes about 341 cycles (242 ns). The sustained-workload run of
the testbench (+test=workload) measures 3,000 bins per 1,000 cycles per stream and a latency of 13 for
every bin.


Sizing parameter
================

LANES is a constant of the package ``prc_pkg``, and every derived constant (SCHED_EDGES, LATENCY,
PART_DEPTH, CREDIT_CAP) is computed there. The partition is instantiated without a parameter
override, so the package is the only place where LANES is set. The range is 5 to 12.

The partition estimate is 63,000 placed instances, and LANES was to be set so that the placed count
comes nearest it. The counts came out at about half the estimate at every stage, so LANES is 12, the
top of its range.

==================================================  =======  ============
count                                               LANES    cells
==================================================  =======  ============
first synthesis                                     10       30,083
first placement (no taps)                           10       32,560
first synthesis                                     12       32,894
first placement (no taps)                           12       35,336
first routing, on the planned 190 x 156 um core     12       36,881
routed, at the frozen outline                       12       38,054
==================================================  =======  ============

The figures are from the run records "prc_partition: first synthesis", "prc_partition: first
placement", "prc_partition: first routed partition" and "prc_partition: outline at 63% utilization".
The routed partition holds 38,054 cells and 2,732 taps, about 61% of the estimate of 63,000. This is a
miss of the estimate, and it stands: no logic was added to reach a size. The lanes and their operand
fan-out hold most of the logic. With the 25-bit lane products the partition synthesizes to 34,098
cells, and its sign-off layout holds 37,125 placed cells at 63.2% utilization ("prc_partition: first
full sign-off run").

The top's estimate is 38,000 placed instances. Its last synthesis gave 43,498 cells, and its first
routed layout 62,895 placed cells, among them about 6,200 hold buffers ("halimede_prc: new RTL
through the tree, a taller spine, and the first routed top"). Both runs come before the coefficient
relay and the reset copies, which add 560 and 14 registers.


Fixed-point formats
===================

All values are two's complement unless marked unsigned. "Scale" is the power of two that an integer
is divided by to give its value.

==================================  =====  ======  ====================================
quantity                            bits   scale   range of the value
==================================  =====  ======  ====================================
stream and chain bin, I and Q       12     2^11    [-1, 1)
precoder coefficient W, I and Q     12     2^11    [-1, 1)
CSI channel value H, I and Q        16     2^15    [-1, 1)
Gram matrix, augmented matrix A     24     2^12    [-2048, 2048)
ALPHA (configuration, unsigned)     24     2^12    [0, 4096), 0 taken as 1 LSB
pivot reciprocal q (unsigned)       17     2^31    [2^15, 2^16] as an integer
==================================  =====  ======  ====================================


Partition arithmetic
====================

For each chain m and each component (I and Q) the partition computes

.. math::

   y[m] = \mathrm{sat}_{12}\Big(\mathrm{rnd}\big(\textstyle\sum_{k=0}^{3} W[m][k]\,x[k],\ 11\big)\Big)

The complex products are exact (re = ac - bd, im = ad + bc) and so is their sum. Each component of a
product needs 25 bits, because (-2048 - 2048j) squared has an imaginary part of 2^23, and the
lanes keep 25-bit products and 27-bit row sums. The functions used are

.. code-block:: text

   rnd(v, s)  = (v + 2^(s-1)) >>> s        arithmetic shift, round half up; rnd(v, 0) = v
   sat12(v)   = v clamped to [-2048, 2047]
   sat24(v)   = v clamped to [-2^23, 2^23 - 1]

W[m][k] is stored at bits [24(4m+k)+23 : 24(4m+k)] of the 384-bit word, I in the upper 12 bits.
Slice s of a bank holds bits [128s+127 : 128s]. Note that entries 5 and 10 straddle a slice boundary,
so a matrix is only whole once all three slices are written.


Zero-forcing engine
===================

For every group the engine computes the regularized zero-forcing precoder

.. math::

   W = H^H \left( H H^H + \alpha I \right)^{-1}

by Gauss-Jordan elimination on the augmented matrix [G | H], with G = H H^H + alpha I. The result
Y = G^-1 H gives W = Y^H. This section is the bit-exact definition that the reference model and the RTL
both implement. Indices i, j, r, c run over 0 to 3 unless stated otherwise, h[r][c] are the 16-bit CSI
values and ALPHA is the configuration register, an unsigned number.

.. code-block:: text

   1. Gram matrix, for i <= j
        G = sum over c of h[i][c] * conj(h[j][c])                   exact
        g[i][j] = sat24(rnd(G, 18))                                  per component
        g[j][i] = conj(g[i][j])                                      im negated, then sat24
      diagonal
        g[i][i].re = sat24(rnd(sum over c of |h[i][c]|^2, 18) + max(ALPHA, 1))   formed wide, saturated once
        g[i][i].im = 0

   2. Augmented matrix A, 4 rows by 8 columns
        A[i][j]   = g[i][j]                 j = 0..3
        A[i][4+c] = rnd(h[i][c], 3)         per component, scale 2^12

   3. For k = 0..3
        p = A[k][k].re; if p < 1 then p = 1
        n = bit length of p (1..23)
        e = n - 16
        m = p >> e if e >= 0, else p << -e              so 2^15 <= m < 2^16
        q = floor(2^31 / m)                             so 2^15 <= q <= 2^16
        for j = k+1..7
          A[k][j] = sat24(rnd(A[k][j] * q, 19 + e))     per component, real times complex
        for every i != k, for j = k+1..7
          A[i][j] = sat24(A[i][j] - rnd(A[i][k] x A[k][j], 12))

   4. Y[i][c] = A[i][4+c]
      W[m][k] = conj(Y[k][m])                           im negated, then sat24
      coefficient[m][k] = sat12(rnd(W[m][k], OUT_SHIFT))   per component

In step 3, x is the exact complex product, rnd is applied to each component before the subtraction,
A[i][k] is the value from before step k and A[k][j] is the value just scaled. Step k rewrites only columns k+1 to 7.
The pivot is never set to one, column k is never cleared, the imaginary part of the pivot is ignored,
and the rows other than k may be updated in any order. Because p is normalized before the division, q keeps 16 significant
bits whatever the size of the pivot, and the shift 19 + e puts the quotient back at scale 2^12.

OUT_SHIFT sets the output gain. Y is at scale 2^12 and the coefficient at 2^11, so OUT_SHIFT = 1 (the
reset value) gives W at its true value, and each further step halves it.

Worked example
--------------

Let H = 0.5 I (h[i][i] = 16384, all others 0) with the reset ALPHA of 256 (1/16).

* g[i][i].re = rnd(2^28, 18) + 256 = 1024 + 256 = 1280 (0.3125), and all off-diagonal terms are 0.
* A[i][4+i] = rnd(16384, 3) = 2048 (0.5).
* For every k, p = 1280 has bit length 11, so e = -5, m = 40960 and q = floor(2^31 / 40960) = 52428.
* A[k][4+k] = rnd(2048 x 52428, 14) = 6554, which is 1.6001 against the exact 0.5 / 0.3125 = 1.6.
* The elimination changes nothing, since every A[i][k] with i != k is 0.
* With OUT_SHIFT = 1 the coefficient is sat12(rnd(6554, 1)) = sat12(3277) = 2047, so the diagonal
  saturates. With OUT_SHIFT = 2 it is rnd(6554, 2) = 1639 (0.800).

Structure and schedule
----------------------

The engine has three parts in a row, and its schedule does not depend on the data.

* The Gram unit reads a group's CSI record (retrying while the parser writes) and builds the ten upper
  entries g[i][j] with two 16x16 multipliers, eight cycles per entry, 80 cycles per group. The rounding
  bias, and ALPHA on the diagonal, enter with the first column. It works one group ahead of the
  eliminator and holds the finished group until the eliminator has copied its augmented rows.
* The eliminator keeps the 4 x 8 matrix A in 32 clock-gated complex registers. One pipelined complex
  multiplier (the three-multiplication form, four stages) serves both the scaling and the update, and
  its results come back through rounding, subtraction and saturation (three stages), 9 cycles after
  the operands enter. The reciprocal is a restoring divider that retires two quotient bits a cycle
  and is ready 12 cycles after it starts.
* The output stage conjugates, rounds by OUT_SHIFT and saturates each value of Y, one register stage
  each, and then writes the group's 384-bit word as slices 0, 1 and 2 in three consecutive cycles.

The eliminator's schedule is counted in cycles (ticks) from the start of a group. In step k the
reciprocal of the pivot starts, the pivot row's 7 - k elements are scaled, and the other three rows'
3(7 - k) elements are updated. Scaling waits for the reciprocal and for the multiplier to be free, and
the first update of step k yields the next pivot.

=====  ==========  =======  ======
step   reciprocal  scaling  update
=====  ==========  =======  ======
0      1           13       22
1      31          43       52
2      61          73       82
3      91          103      112
=====  ==========  =======  ======

The last update of step 3 is written back in tick 0 of the next group, so a group takes 132 cycles,
with 88 of them used by the multiplier (22 scalings and 66 updates). A full set takes 33,895 cycles from
its start to set_ready at every LANES, since the schedule does not depend on LANES: about 95 for the first read and the Gram matrix of group 0, 256 x 132 =
33,792 for the groups, and the rest for the last group's slices and their way to the partition
SRAMs. That is within the 40,000 cycles required. A read retry costs nothing unless one group's read
waits more than about 25 cycles, which the feedback rate cannot cause (see CSI store), so the set time
is the same whatever the CSI traffic. The sustained-workload run reads 33,895 cycles in STATUS.

The engine latches ALPHA and OUT_SHIFT when it launches a set and uses them for the whole set. A set
starts on a compute command or on the rising edge of the power sequencer's reload request, and only
once the guard on the retired bank has run out (see Coefficient banks and swap). A start that arrives
while a set runs is held and begins when that set reaches set_ready. set_ready then stays 1 for three
cycles before the held start clears it, and a data block whose first beat leaves the ingress in them
swaps the finished set in. Further starts while one is held
merge with it, and a compute command held together with a reload request gives one set, marked as a
reload. The set time is counted from the cycle after the launch to the first cycle of set_ready, and
for a held start from that set's own launch.


Feedback path
=============

The feedback port runs on clk_fb (500 MHz). The front end passes each 32-bit word, with fb_last, into
an asynchronous FIFO of 16 entries that the parser reads in clk_bb. The parser takes one word per
clk_bb cycle, which is faster than the port can deliver, so the FIFO never fills and fb_ready stays 1
in normal operation.

The parser knows three packets: a CSI record (a header and 16 channel values), a configuration write
(a header and one data word) and a compute command (one word). Anything else, and any packet of the
wrong length, is dropped through fb_last and counted once. The formats and the registers are given in
the interface specification, sections Feedback packets and Configuration registers. The registers are
ALPHA, OUT_SHIFT, SPATIAL_MAP and STATUS_CLEAR at addresses 0x00 to 0x03, and from release 1.1 CHAIN_MUTE
at 0x04, so a write to 0x04 is no longer dropped and counted as an error.

The stream is processed in order. A CSI record is written to the CSI store in the cycle after its last
word is parsed, and a compute command reaches the engine after every earlier packet has been handled,
so a set always sees the records and the ALPHA and OUT_SHIFT values sent before its command. A set
whose start was held also sees the configuration writes that arrived before it was launched.

Packet-open flag
----------------

The front end keeps a packet-open flag in the clk_fb domain. It follows exactly the words that fb_ready
admits. A word without fb_last sets it, a word with fb_last clears it, and only rst_fb_n resets it. It
exists for one case. If a clk_bb reset empties the FIFO in the middle of a packet, the sender does not
know and goes on with the rest of that packet. The front end then sets a discard flag, and accepts and
drops words up to and including the next fb_last before it passes anything to the FIFO again, so the
tail of the old packet is never parsed as a new one. A reset from the clk_fb side clears both flags,
because the sender starts a new packet after rst_fb_n.

fb_ready is a multiplexer of flops, never a gate with the FIFO's reset, which asserts between clk_fb
edges. Outside discard it is the FIFO's registered wr_space, and in discard the front end's
discard_ready, which takes the inverse of the FIFO's reset at every edge. Both fall at the first edge at
which they see the reset, so the port still admits a word at that edge. The FIFO does not write it, but
the flags count it. In a clk_bb reset the packet is closed if that word carries fb_last, and discard is
set otherwise. For example, when rst_bb_n falls just before the edge that takes the header of a
configuration write, the header is lost, and the data word that follows the reset is dropped instead of
being parsed as a header.

A reset that asserts within the setup window of an edge can reach some of these flops at that edge and
the others at the next. The outcome is the same either way, because fb_ready at that edge was set at the
edge before. The sender and the flags see one value, so each word is either admitted and lost or held
by the sender. A flag that misses the reset at the first edge sees it at the next, where the packet
state already includes the admitted word. If wr_space or discard_ready misses it, fb_ready stays 1
for one more edge, and a word admitted there is lost and counted in the same way.


CSI store
=========

The CSI store holds one record per group in two single-port 256x256 SRAMs. Group g sits at address g
of both. Rows 0 and 1 of H are in ``u_csi_lo`` and rows 2 and 3 in ``u_csi_hi``. Inside an SRAM word,
H[r][c] takes bits [32(4(r mod 2)+c)+31 : 32(4(r mod 2)+c)], as the {I, Q} word in which it arrived.
The SRAMs are on the always-on supply, so the CSI survives while the partitions are off.

The store has two users. The parser writes a whole 512-bit record into both SRAMs in one cycle, and the
engine reads a whole record from both SRAMs in one cycle. When they meet in the same cycle, the parser
wins and the engine's read is retried in the next cycle. Records are at least 17 clk_fb words apart,
which is more than 40 clk_bb cycles, so a retried read never meets a second write, and a set sees at
most one retry per group.

Because both accesses take the whole record in one cycle, the engine builds a group either from the
record that was there before a write or from the new one, never from a mix. For example, if record 40
is written in the cycle in which the engine reads group 40, the engine reads again in the next cycle
and uses the new record. If it is written one cycle later, the set uses the old record for group 40 and
the next set uses the new one.

While the memory test owns the store, parser writes are ignored (the record is lost and not counted)
and engine reads are not granted, so a running set waits. The store keeps no valid bits. After the
first power-on, and after every memory test, the host must write all 256 records before it relies on
the precoders.


Coefficient banks and swap
==========================

Each partition has two banks, and the bank control keeps one ``active_bank`` register for all four.
Data beats only read the active bank and the engine only writes the other one, the shadow bank, so no
SRAM is read and written in the same cycle outside BIST. The bank that a beat reads travels with it as
``in_bank``.

A full set takes 768 writes (256 groups, three slices each), broadcast to the four partitions. On its
way a write passes a relay register, one per partition, and then the corner-turn register beside the
partition's pin edge. It reaches the partition pins two cycles after the engine presents it, and the
SRAM one cycle later, from the partition's input register. The relay registers are placed freely
between the engine and the pin bands, so that no engine register has to reach all four partitions
in one cycle. The bank control keeps a ``set_ready`` flag, and these rules hold:

* set_ready is cleared when a set starts, which is before its first write, and by a swap. Nothing else
  clears it.
* set_ready is set in the cycle after the last write of the set has reached the partitions' SRAMs,
  four cycles after the engine presents it. The bank control follows that write through the three
  registers on its way (COEF_STAGES = 3).
* A swap happens only while set_ready is 1. In normal operation it happens at the first beat of a data
  block that takes the functional path, in the cycle in which that beat leaves the ingress. That beat,
  and every beat after it, carries the new bank.
* A reload set (power-up, or after rst_bb_n) is swapped in the cycle set_ready rises, since no beat then
  reads the partitions.
* After a swap the guard runs for the LATENCY + 4 cycles after the cycle of the swap (the cycle in
  which the swapping beat leaves the ingress), and the engine launches no set while it runs, so no beat
  still in flight reads a word that is being rewritten. A held start can launch in the cycle after
  them. A set may launch at the edge of a swap itself, and the guard holds only launches after that
  edge. A set's first write comes about 230 cycles after its start, well after the guard.

A swap therefore only ever activates a bank that holds one complete set, with two exceptions that no
data block can see. A set that ran while the partitions were in reset or off, or while their memory
test ran, ends with set_ready at 1 although its writes were lost. During power-down and power-up every
block takes the pass-through path, and the reload set clears set_ready when it starts, before the
functional path returns. After a memory test the functional path returns at once, but both banks then
hold zeros anyway (see Memory BIST).

For example, a set that finishes while only training blocks arrive keeps set_ready at 1 and waits. If a
new compute command comes first, set_ready falls as that set starts, the waiting set is overwritten,
and the next data block keeps the current bank until the new set is complete. A host that wants every
set used sends the next command only after the previous set has been swapped in.


Pass-through line and spatial map
=================================

The pass-through line carries a whole beat of each stream from the ingress to the egress register in
exactly LATENCY edges. In the functional state, training and guard blocks take it and go through the
spatial map, in which chain m takes stream SPATIAL_MAP[2m+1:2m]. The reset map is the identity (stream
k to chain k). While the power sequencer is not in ON, and while a memory test is running, every block
of every kind takes the line with the identity map and moves at one beat per cycle.

The path and the map are chosen for a whole block from its first group and travel with its beats, so
the gather switches source exactly between blocks. The path is pass-through if the first group's kind
is not data, or if bypass is selected in the cycle in which that group completes. SPATIAL_MAP is read
in the cycle in which the first group leaves the ingress, so a write applies from the next block.


Chains
======

The chains cannot be held back without breaking the fixed latency that the IFFT relies on. A beat is
presented at its fixed time, for one cycle, whether or not chain ready is high, and the IFFT must keep
chain ready high while the block is operating. A beat presented while ready is low is dropped. The
drop is counted per chain (16 bits, saturating) and sets a sticky overrun flag, and nothing else
changes. Acceptance and latency stay the same. The drop and the clear are each registered once before
the counter, so the counter and flag change two cycles after the drop. The parser registers the clear
once more before the fb error counter as well, so a STATUS_CLEAR reaches all three status fields at
the same edge. The STATUS copy for the clear is requested one cycle after the parser's clear pulse and
is taken after that edge (interface specification, section Status snapshot).

Release 1.1 adds a mute per chain, for when the RF control disables a transmit chain (calibration, a
thermal limit or single-antenna operation). A chain whose CHAIN_MUTE bit is set presents its blocks with
every data bit at 0, while the other chains go on. The mute is decided per chain for whole blocks at the
egress. The gather keeps a block-open flag of its own from the line's valid and last, so that a block
starts there with the same beat as at the ingress. It reads CHAIN_MUTE[m] in the cycle before the egress
register loads a block's first beat and holds that value in a register per chain up to the block's last
beat, so a write never cuts a block. The mute is one more term of the egress data register's synchronous
reset, after the source select. It therefore acts on the functional path and the pass-through line, in
bypass and during a memory test, and it follows the chain whatever stream the spatial map gives it.
Valid, first, last, kind, the latency and the drop counting do not change. The exact rule for a write
that lands while a block is open is given in the interface specification, section Configuration
registers.


Power sequencing
================

The power sequencer is a clk_bb state machine in the top. Its outputs (iso_n, the partition reset,
pwr_off_req, bypass and the reload request) are registers. test_mode forces iso_n and the partition
reset high and pwr_off_req low after the registers. iso_n is active low and reaches every clamp
through a buffer tree in always-on area. The partition reset passes one more register in the corner
turn on its way to the partitions. The handshake inputs (pwr_sleep, pwr_good, pwr_off_ack) are
asynchronous and pass one two-flop synchronizer. The state codes and names are those of the interface
specification, section Status.

Power-down
----------

Power-down starts when pwr_sleep is 1 in ON.

1. ROUTE: bypass is selected, so every block that starts from now on takes the pass-through path with
   the identity map. The sequencer waits for a cycle in which no block is open. A block boundary is the
   point after an accepted beat with _last, or any time no block is open, so with idle streams this is
   immediate.
2. DRAIN: the sequencer waits LATENCY + 2 cycles, so the partitions drain.
3. ISOLATE: iso_n falls, which clamps every partition output to 0.
4. OFF_REQUEST: one cycle later pwr_off_req rises and the partition reset is asserted. The sequencer
   waits until it sees pwr_off_ack = 1 and pwr_good = 0 together.
5. OFF: power-down is complete.

The engine is not stopped. A set that runs on is written into partitions that are in reset or off, and
its writes are lost (see Coefficient banks and swap).

Power-up
--------

Power-up starts when pwr_sleep is 0 in OFF.

1. WAIT_ACK_LOW: pwr_off_req falls, and the sequencer waits for pwr_off_ack = 0.
2. WAIT_GOOD: only then does it look at pwr_good, and it waits for pwr_good = 1. A pwr_good left over
   from before the controller has acted is therefore never used.
3. PART_RESET: the partition reset, asserted since OFF_REQUEST, is held for 16 more cycles.
4. RELOAD: the partition reset is released and the reload request rises. The engine computes a full
   set from the CSI store into the shadow bank, once any set that is running has ended, and the bank
   control swaps it in as soon as set_ready rises.
5. RELEASE: iso_n rises one edge after the edge of the swap.
6. ON: one edge later bypass falls, and blocks that start from then on take the functional path.

Once the sequencer has seen pwr_good = 1 in WAIT_GOOD, pwr_good must stay 1. If it falls, the
sequencer takes the rail as lost and starts power-up again (see Loss of the rail).

Bypass traffic flows at one beat per cycle throughout both sequences. Power-up never waits for a data
block, so it completes with only training blocks arriving, or with none. The reload uses the ALPHA and
OUT_SHIFT values held at its launch.

Requests in the middle of a sequence
------------------------------------

A change of pwr_sleep in the middle of a sequence is handled by where the sequence has got to.

* In ROUTE and DRAIN, pwr_sleep = 0 returns to ON. Nothing in the partitions has changed, so blocks
  that start after that take the functional path again.
* In ISOLATE, pwr_sleep = 0 goes to WAIT_ACK_LOW, so the partitions are reset and reloaded although
  no request was made.
* Once pwr_off_req has risen (OFF_REQUEST), power-down always completes through pwr_off_ack = 1 and
  pwr_good = 0. If pwr_sleep is 0 by then, power-up follows from OFF in the next cycle.
* While power-up waits for the controller (WAIT_ACK_LOW, WAIT_GOOD), pwr_sleep = 1 returns to
  OFF_REQUEST and wins over the awaited input seen in the same cycle. The partitions are still isolated and in reset.
* From PART_RESET on, power-up runs to ON, and a pwr_sleep = 1 then starts a new power-down. Only a
  loss of the rail interrupts it.

The third rule is the one that matters. If the sequencer dropped pwr_off_req as soon as pwr_sleep fell,
it could see pwr_off_ack = 0 and a pwr_good = 1 that the controller is just about to withdraw, release
the partition reset, and reload into a rail that then goes down. Waiting for the full acknowledge
costs an off and on cycle, with its reload of about 34,000 cycles, for a sleep request withdrawn late.
A clk_bb reset drops pwr_off_req without that wait, and section Loss of the rail covers that case.

CSI records and configuration writes are accepted during both sequences, since the parser and the CSI
store are always on.

Loss of the rail
----------------

Outside a power-down, pwr_good = 0 means that VDD_PRC is gone or about to go, and the sequencer starts
power-up again. The usual cause is a controller that is still answering a pwr_off_req that rst_bb_n has
dropped. After the reset the sequencer sees pwr_off_ack = 0 and the old pwr_good = 1, starts power-up,
and the answer then takes the rail down and up again at any point of power-up or after it. The
sequencer cannot tell such a late answer from a new one by the handshake, because a controller that
saw the request fall and rise may owe two answers, so it watches pwr_good instead. What it does
depends on the state in which it sees pwr_good = 0:

* ON, ROUTE and DRAIN: it goes to ISOLATE, so iso_n falls and bypass rises at the next edge, and then to
  WAIT_ACK_LOW with the partition reset asserted, or to OFF_REQUEST if pwr_sleep is 1, as for a sleep
  request withdrawn in ISOLATE.
* PART_RESET and RELEASE: it goes straight to WAIT_ACK_LOW, or to OFF_REQUEST if pwr_sleep is 1, so the
  partition reset is never released in between. In RELEASE, iso_n falls again one edge after it rose,
  before bypass has fallen.
* RELOAD: the reload set has already started, so the sequencer stays in RELOAD until reload_done,
  asserts the partition reset from the next edge until then, and goes to WAIT_ACK_LOW (or OFF_REQUEST)
  instead of RELEASE. It does the same if pwr_good is 0 in the cycle of reload_done. If it left at once,
  the running set's reload_done would end the next RELOAD before a set had been written after the last
  partition reset. A reload request launches a set only on its rising edge, and only a set launched by
  a reload can give reload_done, so the next RELOAD ends with a set that started after it began.
* WAIT_GOOD and OFF_REQUEST wait for pwr_good anyway, and ISOLATE, WAIT_ACK_LOW and OFF do not look
  at it.

Power-up then runs again from WAIT_ACK_LOW, so iso_n rises only after the partition reset and a whole
reload set that both follow the last rise of pwr_good. A loss in RELOAD costs the rest of that reload
and a second one. Every reload counts in the set count, the interrupted one included.

Blocks that are inside the partitions when the rail is lost in ON are lost. The gather presents their
beats on time, with their framing, but with the data that the return registers last held, because the
clamped outputs load nothing more. The same holds for the rest of a data block that is open at the
ingress when bypass rises, since a block keeps its path to its end. Blocks that start after that take
the pass-through path.


Power intent
============

There are two domains. PD_TOP is the whole top level on VDD, including the CSI SRAMs. PD_PRC holds
``u_part0`` to ``u_part3`` on VDD_PRC. Both share VSS and run at the same voltage, so no level shifters
are needed. The power switch is outside the block, in the chip's power controller.

The library has no isolation cells, so the isolation is built in the top's RTL. Every partition output
bit (out_valid, out_data, bist_done, bist_fail and scan_out) passes an AND2 clamp (412 in all), the
wrapper ``prc_clamp``, whose other input is iso_n. A clamp is connected directly to the partition pin,
with no buffer in between, and sits in front of the top's first register, so no top flop ever captures
an unclamped output. The whole top is always-on area, so the clamps and the iso_n tree lie in it by
construction. This avoids the split always-on regions that the note "ICC Power thing", section Step 1,
has to work around. The flow marks the nets from the partition pins to the clamps dont_touch, and a
netlist check confirms that each partition output drives only its clamp.

The UPF of the block states both domains, the supply ports and nets, one supply set per rail, and an
isolation strategy on the outputs of PD_PRC with clamp value 0, supplied from the VDD supply set and
enabled by the sequencer's iso_n (active low), located in the parent and mapped to ``prc_clamp``. It
follows the forms of "Low-power design and its UPF implementation, part 2", sections Power domain,
Supply network, and Supply set and supply set handle.

The four-state isolation simulation drives every partition output to X while the domain is off and
checks that no top flop or output becomes unknown.


Clocks and resets
=================

======  ====================================  =========  ======================================
clock   source                                period     domain
======  ====================================  =========  ======================================
clk_bb  pin at the southwest corner, M7       709 ps     everything except the two below
clk_fb  south pin                             2.0 ns     feedback front end and the FIFO entries
tck     south pin                             20 ns      TAP and its data registers
======  ====================================  =========  ======================================

The three clocks are asynchronous to each other. The power handshake, the MBIST run bit and results and
the FIFO's reset handshake are levels through two-flop synchronizers (``prc_sync``). The feedback
FIFO's pointers cross in Gray code, and its words are read behind the synchronized write pointer. The
STATUS fields cross as a held copy that a synchronized toggle qualifies. The MBIST done and fail pair
of each memory group changes one bit per cycle on clk_bb, in an order that never shows done without its
final fail, so it crosses to tck through plain synchronizers. The interface specification, section
Clock-domain crossings, lists every crossing with its registers and the bound on its paths. Uncertainty
is 21 ps for setup and 8 ps for hold in every mode. Derates are 5% early and late on cells and wires,
and 10% on the SRAMs, whose timing views are typical only.

Each of rst_bb_n, rst_fb_n and trst_n is active low, asserts asynchronously at its pin and passes its
own reset synchronizer (``prc_reset_sync``), which releases after two rising edges of its clock. Besides
the synchronizers' own flops, only the TAP controller, its instruction register and the MBIST run bit have
an asynchronous reset, from the output of the tck synchronizer. They are off the scan chains. Every other
flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The partitions'
rst_n is a register of the power sequencer, passed through a register of the corner turn, and each
partition takes it into one more register at its pin, so its logic enters and leaves reset one cycle
after rst_n.

The synchronized clk_bb reset goes straight only to the registers that decide what the ports do in
reset: the ingress's stream ready register, the gather's egress (chain beats), the power sequencer
(pwr_off_req) and the read side of the feedback FIFO, whose reset handshake with the clk_fb side must
start with the pin. Every other clk_bb unit takes it through a copy register of its own. These are the
rest of the ingress, the corner turn and the gather's return registers, with one copy per partition
band, and the pass-through line, the parser, the engine, the bank control, the MBIST control and the
status snapshot. The copies were added
because one synchronizer driving about 14,000 flops missed timing after global routing. Every copy is
one flop deep, so these units enter and leave reset one edge after the synchronizer, and none of them
can receive anything from a unit on the synchronizer before it has left reset. Nothing changes at the
ports. In test mode the copies pass the pin's reset on at the next edge.

While the logic behind a port is in reset, the port accepts nothing. Stream ready is the output of a flop
with no gate after it, because a gate with the synchronized reset put the synchronizer among the port
registers, whose clock arrival must match. It therefore falls at the first rising edge of clk_bb after
rst_bb_n is asserted. The rest of the
ingress leaves and enters reset one edge after the ready register, so a beat that ready still admits at
that first edge is taken by running logic and is then lost with the other beats in flight. On release
the ready register rises at the last edge at which the rest of the ingress is held in reset, so the
first beat it admits meets running logic. fb_ready is likewise a flop output, so that the sender and the
front end agree on every word. It falls at the first rising edge of clk_fb after either reset pin is
asserted, and a word that it admits at that edge is lost with the FIFO's contents (see Packet-open flag).
The timing of ready after each reset is given in the interface specification, section Resets at the
ports.

Reset of clk_bb alone (rst_bb_n)
--------------------------------

Every clk_bb flop returns to its reset value.

* The ingress, corner turn, pass-through line and gather are emptied. Beats in flight are lost and the
  chains show no beat for them. The credit returns to CAP.
* The configuration registers return to their reset values, so every chain is unmuted, and the drop
  counters, overrun flags, fb error counter, set count and last set time are cleared.
* The engine stops, a held start is dropped, active_bank returns to 0 and set_ready to 0.
* The clk_bb side of the feedback FIFO is reset, and so is its clk_fb side. Words in the FIFO are lost,
  and so is a word that fb_ready admits at the first clk_fb edge of the reset. The packet-open flag is
  kept and counts that word too, so the rest of an interrupted packet is discarded through fb_last. A
  record is only written when all its words have been parsed, so the CSI store never holds a partial
  record.
* The power sequencer comes out of reset in WAIT_ACK_LOW with iso_n = 0, bypass selected, the partition
  reset asserted and pwr_off_req = 0, and runs the power-up sequence from step 1: it waits for
  pwr_off_ack = 0 and then pwr_good = 1, resets the partitions, reloads from the CSI store, swaps,
  releases isolation and returns to the functional path. If pwr_sleep is 1 it goes to OFF_REQUEST
  instead. A controller that saw a pwr_off_req before the reset still answers it, by lowering pwr_good
  and switching the rail off and on again. The sequencer then starts power-up again from the fall of
  pwr_good, whenever that comes (see Loss of the rail). The reload uses the reset values of ALPHA and
  OUT_SHIFT, so a host that uses others must rewrite them and send a compute command.
* The MBIST control and the CSI store's March C- engine return to idle and the partitions' bist_start
  falls. If the run bit is still 1, the MBIST control starts again once power-up has completed and
  the sequencer is in ON (see Memory BIST).

The CSI SRAMs keep their contents, and the TAP is not affected. The STATUS copy on the tck side is not
reset, so STATUS may show the values from before the reset until the next snapshot. A copy that was
crossing to tck when the reset came can show a mix of those values and zeros (interface
specification, section Status snapshot).

Reset of clk_fb alone (rst_fb_n)
--------------------------------

The feedback front end and both sides of the FIFO are reset. rst_fb_n also enters the clk_bb side
through a reset synchronizer of its own, and the two sides exchange a hold and an echo bit, so both are
empty before either leaves reset, however short the pulse. A word that fb_ready admits at the first
clk_fb edge of the reset is lost. The packet-open flag is cleared and the parser drops the packet it
was assembling without counting it. Nothing else changes: the datapath, the
configuration registers, the CSI store, the engine and the sequencer go on. The sender starts with a
new packet.

Reset of tck alone (trst_n)
---------------------------

As soon as trst_n is asserted, the TAP controller goes to Test-Logic-Reset with IDCODE in the
instruction register, the MBIST run bit falls and tdo is held at 0 for the whole pulse. This does not
need tck, so a board that leaves the TAP unused can hold trst_n low with tck stopped, and no memory
test can start. A run bit that falls ends a running MBIST exactly as if the host had cleared it.
Nothing in clk_bb or clk_fb is reset.

The other tck registers (the data shift register, the tdo register, and the tck sides of the STATUS copy
and of the MBIST result synchronizers) are reset at tck edges while the synchronized reset is asserted.
trst_n passes a two-stage synchronizer, so the synchronized reset is still asserted at the first two
rising edges of tck after trst_n rises. These registers are therefore reset before the first access
even if tck was stopped during the whole pulse, and STATUS reads 0 above bit 7 until the next snapshot.
The controller stays in Test-Logic-Reset at those two edges and ignores tms there. It follows tms from
the third rising edge, and the first access after trst_n starts at that edge.


Test modes
==========

======  =====================================================  ===================================
mode    meaning                                                case analysis
======  =====================================================  ===================================
func    partitions on and precoding                            scan_en = 0, test_mode = 0, iso_n = 1
bypass  top: partitions off, pass-through path. Partition:     top: iso_n = 0. Partition:
        powered, isolated and reloading, streams idle          in_valid = 0
shift   scan shift, clk_bb and clk_fb at 10 ns, tck at 20 ns   scan_en = 1, test_mode = 1
======  =====================================================  ===================================

Scan
----

Both levels are full scan. The top has 16 chains and the partition has 4. Top chain c enters chain
c mod 4 of partition c div 4 straight from its scan_in port, leaves it through that output's clamp and
then runs through a top segment to scan_out[c] (chain 6, for example, is chain 2 of ``u_part1``
followed by top segment 6). The partitions' scan pins are thus joined as in the RTL, and only the
top segments are added after synthesis. The RTL only declares scan_en, test_mode, scan_in and scan_out,
and the flow stitches the segments by location after a first global placement. A segment starts and
ends on clk_bb flops, with its clk_fb flops between two lockup latches, and no chain ends on the first
stage of a synchronizer. The flops of the
reset synchronizers have an asynchronous reset and no scan twin, so they stay off the chains, and in
test mode each synchronizer passes its pin straight through. The pin passes a kept AND cell with
test_mode for this, so that with test_mode at 0 the cell's output is a constant and timing analysis
cuts the pin's path there, in functional and bypass mode alike.

The TAP controller and its registers stay off the chains. tck runs at 20 ns in shift while the chains
shift at 10 ns, so a scanned TAP flop would take every second bit.

scan_en and test_mode are never registered. They reach every level as buffer trees, because a
registered enable would leave the partition's chains one or two cycles behind the top's. While
test_mode is 1, iso_n is forced to 1, pwr_off_req is held at 0 and the sequencer's partition reset is
released, all after the sequencer's registers. Shifting through the sequencer therefore can neither
clamp the partitions' scan outputs nor toggle the request to the power controller. VDD_PRC must be on
during every scan test.

Clock gating
------------

Every large register bank (the stream holding registers, the pass-through stages, the return and
egress registers, the lane stages, the engine's matrix registers and the parser's record words) is
clock-gated through the wrapper ``prc_clock_gate`` around the kit's ICG cell. Each of the partition's six
coefficient SRAMs is clocked through such a gate as well, enabled by the macro's own chip enable
(read or write, or the memory test's), so that a macro gets a clock edge only in a cycle in which it is
accessed. With its chip enable low a macro keeps its contents and its read port, so the gate changes
nothing at its pins. Its scan enable is
scan_en at the top and scan_en or test_mode in the partition, so all clocks run during shift and, in
the partition, during capture.

Memory BIST
-----------

Every SRAM has a March C- engine at clk_bb: one in each partition for its six SRAMs, and one in the
MBIST control for the two CSI SRAMs. The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0) and up(r0), about 2,570 cycles for 256 words. The TAP starts them and reads their results
through the MBIST register. The MBIST control registers the CSI SRAMs' read data before the compare,
because the macro's output into the compare and its fail flop missed setup at the slow corner, so that
engine compares two cycles after each read and ends one cycle later than the partitions' engines.

When the clk_bb side sees the run bit at 1 and the power sequencer is in ON, the MBIST control selects
the pass-through path for every new block, waits for a cycle with no block open, waits LATENCY + 2
cycles more for the partitions to drain, and then starts all five engines at once. A run bit that is
set in any other state, or that stays at 1 through a clk_bb reset, waits until power-up has completed.
A test therefore starts only with the partitions powered, out of reset and not isolated, and a run bit
left at 1 cannot hold the power-up reload at the CSI store.

From the start until the run bit is cleared, the CSI store belongs to the test: parser writes are
ignored and engine reads wait. While bist_start is 1 a partition's engine owns its SRAM pins, and
vectors and coefficient writes are ignored. Clearing the run bit stops the engines and clears done and
fail, and new blocks take the functional path again at once.

March C- ends with a read of zeros, so after MBIST every SRAM holds zeros. Both coefficient banks then
hold the zero matrix, and data blocks come out as zeros on every chain until the host has rewritten all
CSI records, sent a compute command, and a data block has swapped that set in. Training and guard blocks
pass through the spatial map as usual. A set that was ready before the test keeps set_ready at 1, so
the first data block after the test swaps, but both banks are zero, so nothing changes at the chains.

Once the test has started, the block checks nothing else, and the host must keep these conditions:

* no pwr_sleep request is made until the run bit has been cleared, because isolation clamps the
  partitions' done and fail to 0,
* the streams are idle, although blocks that arrive still pass through with the identity map,
* the feedback port is quiet and the engine is idle, because a record sent during the test is lost
  and a set that runs across it is left incomplete.


Floorplan
=========

The figures below are as built unless marked as estimates, and each names the run record it comes
from. Layout slack in these records is from the router's own extraction, not from sign-off.

Partition
---------

The partition was planned at 190 x 156 um from the estimate of 63,000 placed instances. The first
routed partition at LANES 12 filled only 47.1% of that core, so the outline was set again from the
routed area and frozen ("prc_partition: outline at 63% utilization").

==========================================================  ==========================
item                                                        value
==========================================================  ==========================
cells and taps, routed (first try of the new width)         5,513 um2
SRAMs, 6 x 16.72 x 84 um                                    8,427 um2
core at 63%, (5,513 + 8,427) / 0.63                         22,127 um2
width from the SRAM row, 6 x 16.72 + 2 x 2.16 + 3 x 21.8    170.10 um (3,150 sites)
height, 22,127 / 170.10 = 130.08 um                         482 rows, 130.14 um
core                                                        170.10 x 130.14 um
die, with a margin of four rows (1.08 um)                   172.26 x 132.30 um
==========================================================  ==========================

On the frozen outline the routed partition holds 5,593 um2 of cells and taps, which gives 63.3%
utilization. Its slow-corner setup slack is +11.8 ps and its fast-corner hold slack +7.6 ps, with no
router violations, 257,886 um of signal wire and 256 SLVT cells (0.7%). One row more or less moves the
count by about 1,000 cells, mostly hold buffers, so the utilization moves by a few tenths of a percent
from run to run.

The six SRAMs stand in a row along the outer edge, in three pairs. Slice j of bank 0 is mirrored (MY)
beside slice j of bank 1 (R0), so their pin edges face a channel of 21.8 um that holds the slice's bank
multiplexer and the hold buffers on the SRAM inputs. The pairs are 2.16 um apart, and a halo of four
rows keeps cells off the SRAM edges. The lanes fill the band of about 45 um between the SRAMs and the
spine edge.

All pins are on the spine edge, on M5: input, coefficient, reset, BIST start and test pins on its
west half, output pins on its east half and clk_bb (M5) at its centre. The partition has 254 input and
103 output signal pins besides the clock, so each half of the 172 um edge has ample room.

Top
---

The die is 357.70 x 386.91 um, with an aspect ratio of 1.08 ("halimede_prc: new RTL through the tree,
a taller spine, and the first routed top", section Global routing). The floorplan script derives it
from the partition's abstract.

* Width: a west margin of 1.296 um, two partitions of 172.26 um with a vertical channel of 10.476 um
  between them, and an east margin of 1.404 um, all on the common grid of 0.432 um of sites and M5
  tracks, so that the partitions' M5 pins fall on the top's tracks in both columns. The east column and
  the die width are rounded up to that grid, which makes the east margin the larger.
* Height: a margin of 1.08 um, two partitions of 132.30 um with a horizontal spine of 120.15 um (445
  rows) between them, and the margin again.

The channel is within the limit of 12 um and holds wires only, since pieces of row there would be
under 14 um long and get no tap. The spine is the only place with rows at the top. The CSI SRAMs
(33.25 x 84 um) stand at its centre, 80 um apart for the ZF engine, with ``u_csi_lo`` mirrored (MY) so
that both pin edges face the engine.

The spine's height is set by the wires that cross the SRAMs. The SRAMs block M1 to M4, so over them
only M6 and the strips of rows above and below them carry signals from west to east, and about 2,050
nets have pins on both sides of each SRAM column. The first spine of 341 rows (92.07 um) left strips of
about 4 um, with room for about 1,230 of these nets, and global routing overflowed by 66,807 tracks.
At 445 rows the strips are about 18 um each and hold about 2,370, and the route has no overflow. The
engine gap was 40 um at first, but the engine and the 1,500 SRAM pins filled it, global routing led
the engine's own nets round it, and its operand selects came out about 610 ps late. At 80 um the
engine's nets stay inside the gap.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - spine, west end (30 um)
     - stream pins (M4 and M6), ingress holding registers, join and credit gate, start of the
       pass-through line
   * - spine, centre
     - CSI SRAMs with the ZF engine between them, coefficient broadcast to the four partitions, clock
       root
   * - spine, a 12 um band beside each partition's pin edge
     - the corner-turn registers of that partition by its input half, its clamps and return registers
       by its output half
   * - spine, east end (30 um)
     - gather, source select, egress registers and drop counters, chain pins (M4 and M6)
   * - spine, south half of the centre (140 um)
     - feedback front end and parser, TAP, MBIST control, power sequencer, reset synchronizers
   * - north partitions
     - ``u_part0`` (west) and ``u_part1`` (east), orientation R0
   * - south partitions
     - ``u_part2`` (west) and ``u_part3`` (east), orientation MX, so that every pin edge faces the
       spine

The regions hold their members but let other cells in. The west and east edges each carry 408 signal
pins (4 x 101 stream or chain signals and 4 ready signals) within the spine's 120 um, on M4 and M6. The
south edge carries the slow signals (feedback, TAP, power handshake, resets and scan) under the channel,
and they reach the spine up the channel. clk_bb enters on M7 at the south edge, 12 um from the west
corner.

Layers
------

Partitions route on M1 to M6 and carry their own grid on M1 to M6. The top routes on M1 to M7 and
crosses the partitions only on M7 (vertical in this kit). M8 and M9 carry power only.


Clock tree
==========

clk_bb enters on M7 at the south edge near the southwest corner, the point farthest from the
northeast partition. The pin's wire runs north on M7 over ``u_part2`` (about 133 um, where no buffer can
stand) to the first buffer of the tree in the spine. From there one tree, built by the tree builder from the
pin, reaches the top's registers and the four partition clock pins. The builder counts a partition's own
tree from the insertion arcs of its timing view and balances it against the top's registers, so these
arrive with the partitions' registers, one partition tree (157 to 193 ps at the slow corner) behind
their pins. Insertion and skew over both levels are measured flat on the final layout by
``make clock-skew``, and the README gives the figures with their run.

Hold sets the shape of the tree's last levels. Sign-off derates every clock cell and wire by 5% early
and late, and credits only the part of two registers' clock paths that they share. Below the point
where the paths of a launching and a capturing register part, each picosecond of clock counts about
0.1 ps against hold. On the top of release 1.1, neighbouring flops of the pass-through line, the corner
turn and the scan chains parted about five cells and 80 ps above their flops, which cost 8 ps of hold
on paths that have little more than a flop's clock-to-output delay, and 5,862 hold buffers in all
(runs/halimede_prc_hold_classes.rst). The plan for release 1.2 is that neighbouring registers share
their clock path down to the last buffer of the tree.

- Clock gates at the leaves. Before the tree is built, each gate's flops are split by location into
  clusters of at most 12 flops within 30 um (half perimeter), and a cluster of fewer than four flops
  joins the nearest cluster of the same gate within 30 um (centre to centre) that stays at 14 flops or
  fewer. Each cluster gets its own copy of the gate at its centre, driving its flops directly. The
  builder counts each copy's delay as the insertion of that sink, so the last buffers drive copies and
  ungated flops whose arrivals match, and two neighbouring stages of a line part one gate above their
  flops (about 25 ps, 2.5 ps of derates). The builder sizes the copies by load, and any copy that it
  takes above ICGx5 is sized back to ICGx5, to keep the gates' area in hand. Repair may not size the
  gates afterwards. Every copy takes its original's clock, enable and test pin, which the top's
  equivalence proof checks before it folds the copies into their originals.
- Tree cells. The tree is built from BUFx4 and BUFx8, with a BUFx12f at the root only. With BUFx12f
  throughout, the tree's BUFx12f drew 7.0 mW at TT, most of them in the last level. Without it the
  long trunk from the south-west pin took insertion over both levels to 653.5 ps, so the root keeps it.
- SRAM clocks. Each CSI SRAM is taken off the clock while the tree is built and then hung on the
  last-level net that clocks most of the registers that drive its inputs, so that its clock parts from
  theirs at that net's buffer. A gated register counts by the net ahead of its gate. The net must reach
  clk_bb through buffers and inverters alone, because a net behind a gate would clock the SRAM only
  while that gate is enabled. A buffer at the SRAM's pin is added on the routed design (ECO stage),
  ahead of the routed repair, which then repairs the SRAM's input hold against the final clock.
- Shift order. After the tree, each scan segment's flops are walked again: the flops of one
  last-level buffer together, and within them each gate copy's flops in turn, so that most shift
  paths part at a gate and none parts higher than a last-level buffer without need.
- Hold repair. Hold is mended where it misses at the tree and at global routing, with no margin, and
  the kit's delay cells (HB1xp67 to HB4xp67) are allowed in the explicit hold repair alone, since slew
  and setup repair took them for buffers on long wires. The margin for the difference between the
  flow's extraction and sign-off's is kept once, at the ECO stage on extracted wires: 4 ps for hold
  and 18 ps for setup (runs/halimede_prc_release_1_2.rst).
- Ports. The port budgets count from a register near the mean clock arrival, and the timer gives no
  common-path credit between that reference and a port register, so the port registers keep about
  2 x 5% of their insertion (about 27 ps at the fast corner) against hold, as in release 1.1. The port
  registers, or the copies that clock them, are moved to nearby last-level nets until they arrive
  within 6 ps of the mean, as before.

clk_fb and tck are slow and have short trees near the south pins. Their gates are copied at the
leaves in the same way.

Partition (release 1.3)
-----------------------

The partition's clk_bb enters on M5 at the centre of its spine edge and has one tree to its 5,067 flops
and six SRAMs. Release 1.2 kept release 1.0's tree: the stock builder with BUFx4 to BUFx12f, which put
149 BUFx12f and 138 BUFx6f in 299 buffers, 213 of them in trees below the 50 gates, and hold repair
with a 5 ps margin at the tree and at global routing. That gave 1,056 hold buffers, 635 of them on shift
paths whose flops parted about four cells (66 ps) above them, and 552 added by the route stage's margin at
ends that all met hold (runs/prc_partition_cause_1_3.rst). The plan for release 1.3:

- Tree cells. BUFx4 and BUFx8, with a BUFx12f at the root of each tree, as at the top. The builder
  makes a tree below each gate of more than a few flops, so the release layout has 15 BUFx12f (the main
  root and 14 gates' roots), 181 BUFx8 and 237 BUFx4: 433 buffers in six levels, where release 1.2 had
  149 BUFx12f among 299.
- Gates. The gates stay one to an enable, with the builder's trees below them. The top's gate copies
  at the leaves were tried and dropped here: 460 copies of ICGx5 drew 1.54 mW against the 50 gates'
  0.25 mW, for 0.18 mW less in the clock buffers, and the partition's stage-to-stage hold classes are
  small (113 buffers in release 1.2).
- SRAM clocks. Each SRAM's clock passes a clock gate of its own whose enable is the macro's chip
  enable (see Clock gating). The SRAMs stay on the tree that the builder makes. Hung after the tree on
  the last-level net of their source registers (the top's plan), all six took one net along the SRAM
  row and were clocked 190 ps after the registers.
- Shift order. After the tree, each scan chain is walked again, one last-level net's flops together
  and nearest first, so that neighbouring shift stages share their clock down to the last buffer.
- Hold repair. Hold is mended where it misses at the tree and at global routing, with no margin, and the
  kit's delay cells (HB1xp67 to HB4xp67) are allowed in the hold repair alone. The margins for the
  difference between the flow's extraction and sign-off's are kept once, at the ECO stage on extracted
  wires: 4 ps for hold and 15 ps for setup, since sign-off read the partition's setup 4.8 ps above the
  flow at release 1.2 and the goal is +18 ps.
- Ports. The port budgets count from the register nearest the mean clock arrival, which the
  constraints pick when they are read. The route and ECO stages read them again on their own wires, as
  sign-off does; read on the earlier estimates, they picked another register, and a trial read +4.1 ps
  of hold where sign-off read -7.7 ps on the vector inputs.
- Power in the prices. Placement and repair price the power of the design where the place-and-route
  tool can, with 1% of power worth 1% of area.
- The abstract stays: outline, pins, SRAM placement, grid, rails, constraints and port budgets. The pins
  are frozen at release 1.2's placement (flow/prc_partition/pins.tcl), since the pin placer follows the
  netlist and the SRAM clock gates change it.

Spare cells
===========

Release 1.4 adds spare cells to both levels, so that a logic fix found after tapeout can be made in the
metal layers alone. They are physical cells that the flow places. They are not in the RTL, and the netlist
of synthesis does not hold them. Release 1.4 runs both levels' flows again from placement on the floorplans
of release 1.3, so outlines, pins, macros, grids and the clock plans stay as they were.

Mix of a group
--------------

Every group holds the same 12 cells and its own two tie cells, in two abutting rows. The flops and the tie
cells take 3.08 um of the lower row and the rest 4.59 um of the upper row, so a group covers 2.07 um2.

=========  ==========================  =====  =========================================================
Kind       Cell                        Count  Reason
=========  ==========================  =====  =========================================================
sdff       SDFHx1_ASAP7_75t_L          1      Every register of the design is this scan flop, in LVT.
rsff       DFFASRHQNx1_ASAP7_75t_L     1      The flop with asynchronous reset and set that the reset
                                              synchronizers use, for a fix to a reset or a crossing.
icg        ICGx1_ASAP7_75t_R           1      The leaf clock gate of both clock plans, for a new enable
                                              on up to 12 flops.
inv        INVx2_ASAP7_75t_R           2      Every register holds its value on QN, so most fixes need
                                              the complement of a register.
buf        BUFx4_ASAP7_75t_R           1      A repeater or a fanout stage for a spare gate's output.
nand2      NAND2x1_ASAP7_75t_R         1      Two-input terms, the most common cells of the netlist
nor2       NOR2x1_ASAP7_75t_R          1      apart from the AO and OA gates. The mute of release 1.1
                                              needed 147 ORs.
aoi22      AOI22x1_ASAP7_75t_R         1      A data select or a masked term in one cell. The mute
oai22      OAI22x1_ASAP7_75t_R         1      rebuilt the egress zeroing on the OAI22 selects.
ao22       AO22x1_ASAP7_75t_R          1      The library has no 2:1 multiplexer, and synthesis builds
                                              every one from AO22 and AO222 cells.
xor2       XOR2x2_ASAP7_75t_R          1      Parity, compare and count logic (1,480 XOR and XNOR cells
                                              in the partition).
tielo      TIELOx1_ASAP7_75t_R         1      Drives the 30 inputs of the group that rest low.
tiehi      TIEHIx1_ASAP7_75t_R         1      Drives RESETN and SETN of the rsff.
=========  ==========================  =====  =========================================================

One cell of a kind per group, with two inverters, is what the 2% ceiling allows at the top once every kind
must be within 25 um (see Grid). A fix draws on every group within reach, and the grid puts two to four
groups within 25 um of most cells. That serves a fix of a few gates and flops, such as a changed decode, an
extra enable term or a reset fix. A change the size of the mute of release 1.1 (10 flops, 57 gates and 147
ORs) is not a metal-only fix. Neither is a wide datapath select, since a group holds three cells that can
select.

The logic cells are RVT, the flavour of most of the design's gates, and the flops LVT like the design's
own. Vt cannot change in a metal-only ECO. A fix on a path with little setup margin can be built from the
LVT flop and fewer gates, and both levels keep at least 18 ps of setup margin.

Grid
----

The groups start from a staggered grid: lines every R um from the bottom row, points 2R apart along each
line, and every second line shifted by R. Without obstacles every point of the rows lies within R of a
grid point, measured along x plus along y, which is how an ECO's wire runs. Each group goes to the free
place nearest its point, within R/2, with both rows at the same x. A point with no such place (on an SRAM,
say) then takes the nearest free place within R, unless a group already stands within R/2 of it. At the
top the clamps' regions (returns_0 to returns_3, 12 um bands along each partition's output half) are kept
clear, and points every R along both long edges of each band come before the grid, so the clamp rows are
served from just outside.

Moves round SRAMs, halos and bands leave holes, so the grid is only a seed. The script then samples every
row site at 1 um steps, and takes the distance to a group as the distance to the farthest corner of the box
that holds its cells' origins. That bounds the distance to every kind in the group. While a site is more
than 25 um from every group by that bound, a group goes to the free place nearest the farthest site. R is
set per level so that this pass adds few groups. The script finds the rows, the macros with their halos,
the placed taps and the regions in the database, and the groups take each row's orientation.

=========  ======  =========================  ==============  ==============================
Level      R       Groups (grid, holes)       Spare area      Share of 1.3's cell area
=========  ======  =========================  ==============  ==============================
Partition  19 um   32 (32, 0)                 66.2 um2        1.23% of 5,395.1 um2
Top        22 um   78 (71, 7)                 161.5 um2       1.59% of 10,167.2 um2
=========  ======  =========================  ==============  ==============================

Both shares lie inside the specification's band of 0.8% to 2%. The top's is above the aim of about 1%,
because its standard cells spread thinly over the whole spine (about 24% of the spine's row area), and 25 um
over the spine, round the CSI SRAMs and the clamp bands takes that many groups. The top has rows only in
the spine, which is always on, so every top group is on VDD. The partition's groups are on VDD_PRC and can
serve only logic of the switched domain. The largest distance from a placed standard cell to each kind is
measured on the final DEF by make design-figures and judged against 25 um.

Ties, hold and names
--------------------

Every input of a spare is tied to its group's TIELO net, except RESETN and SETN of the rsff, which rest
high on the TIEHI net. The clock pins are tied low, so no spare flop or gate ever switches, and no output
has a net. The constant from the tie cell reaches every pin, so timing sees the spares as constants and
needs no exception for them. An ECO lifts a spare's inputs off the tie net and connects them to the fix,
which changes only metal and vias. Every spare and tie cell is FIXED and held from sizing, buffering and
hold repair (set_dont_touch on the cells and the tie nets in every stage). Filler cells are placed round
them, and the flow adds no metal fill.

All names start with ``spare_``. At each level the query ``get_cells spare_*`` finds that level's spare and tie
cells. In the flat design the partitions' own are ``u_part0/spare_*`` to ``u_part3/spare_*``. A cell is named
``spare_g<group>_<kind>_<n>`` (``spare_g012_inv_1``), the tie cells ``spare_g<group>_tielo`` and ``spare_g<group>_tiehi``,
and their nets ``spare_g<group>_lo`` and ``spare_g<group>_hi``. Counts by kind leave the tie cells out.

Scan
----

The spare flops stay out of the chains. In a chain they would need a clock from the tree and hold repair
on their scan paths, which would change the clock plans and the balanced chains of release 1.3 for cells
that hold no state of the design. An ECO that uses a spare sdff stitches it into the chain of a neighbour
on the same clock leaf, next to a flop of that chain, as the mute of release 1.1 did, so the chain grows by
the flops added and the chains stay within a few flops of each other. The rsff has no scan input, like the
design's own reset synchronizers, and stays off the chains when used. Until an ECO uses them, a fault
inside a spare cannot change what the design does. The coverage and mutant figures are those of the
testbench on the RTL, which holds no spares.

Checks
------

The spare cells stay in the final netlist, the GDS, LVS and every hand-off view. Sign-off's checks read
them as they are. The project's own equivalence proofs may drop a spare cell only where none of its
outputs drives a net, and the proof script fails when a spare's output is connected (make
equiv-part-spare-fail). make design-figures counts the spares by kind and area, apart from the size
figures against the estimates, and judges the share and the distance of each kind. The hand-off holds a
map of each level's spares, generated from the final DEF, and the integration notes give the rules and
the layers of a metal-only ECO.

Workload power
==============

Sign-off's power check runs the peak workload (bench run +test=workload) on each level's final netlist
with extracted wires, at TT, and adds the specification's 4.0 mW for each partition SRAM and 6.0 mW for
each CSI SRAM to their Liberty power. The goals of release 1.3 are 63.5 mW for the partition and
314.0 mW for the whole design, against 65.04 and 318.03 mW at release 1.2.

The SRAMs' Liberty views charge their clock energy on every edge, whatever the chip enable: 2.69 pJ a
cycle for a partition SRAM, 3.79 mW at 1.41 GHz. In release 1.2 the six partition SRAMs were clocked on
every cycle, which was 22.73 of the partition's 41.04 mW of Liberty power, while a macro's chip enable
is high only when a vector reads its bank or a coefficient write fills that slice. Release 1.3 gates
each partition SRAM's clock with its chip enable. The clock network of the standard cells (registers,
clock buffers and gates, 8.0 mW in release 1.2) is the next largest group; the tree of BUFx4 and BUFx8
takes part of it. The CSI SRAMs at the top are clocked as before, since the top's RTL stays as it is.

The make signoff run at 2e0f98d (runs/prc_partition_release_1_3.rst) gave 45.27 mW for the partition and
239.58 mW for the whole design. Of the partition's 21.27 mW of Liberty power, the six SRAMs take 4.42 mW
(23.59 at release 1.2), the registers 7.03, the logic 7.41, the clock buffers 2.20, the gates 0.20 and
the hold buffers 0.01. These rest on the SRAMs' Liberty views, which are typical only, so they are
estimates.

Power grid and IR drop
======================

Bumps at 50 um pitch cover the outline: VDD_PRC and VSS over the partitions, VDD and VSS over the
spine. On the current die the grid script places 7 columns at x = 28.85 + 50i um and 8 rows at
y = 18.455 + 50j um, centred on the spine, so that two rows (y = 168.455 and 218.455 um) fall in the
spine and three over each row of partitions. Power and ground alternate like a checkerboard. A power
site in the spine is VDD and any other is VDD_PRC. The three power sites over the channel column
(x = 178.85 um) are VDD_PRC too, because a 16 um pad there overlaps the partitions on both sides and the
M8 straps under it run into both. That gives VDD 7, VDD_PRC 21 and VSS 28 bumps (56 in all). Sign-off
feeds each net at its bumps, not over all straps.

The partition has rails on M1 and M2, M5 straps every 2.16 um, M6 straps every 4.32 um and its supply
pins on M6, with M5 straps over the SRAMs to take their M4 supply bars up. The top has M5 straps every
2.7 um, M6 every 5.4 um and M7 every 5 um in the spine, and M7 every 10 um over the partitions, which
lands on the partitions' M6 pins. Above them M8 (across) and M9 (up and down) carry strap pairs, power
then ground, every 6 um. M8 power straps take VDD in the spine and VDD_PRC in the partition rows and
join the two partitions of a row across the channel. M9 power straps are cut at the spine edges, except
the two over the channel, which stay VDD_PRC and join the north and south partitions. One more VDD_PRC
M7 strap runs on each partition's vertical centre line (see below).

The limit is 3% of the supply at 1.25 times the peak-workload power. Static drop is linear in current,
so this is 2.4% at the workload's own power, which is how the runs are made. Because the top and
partition drops add, the 2.4% is split between the levels:

============================================================  =====
level                                                         share
============================================================  =====
top: from the bumps through M9 to M7 to the partition pins    2.0%
partition: from its M6 pins to the cell rails                 0.4%
============================================================  =====

The partition's share is small because its path is short, while the top's feed points per rail are
few. The partition's SRAM row draws 24 mW (six SRAMs at 4 mW) in 8,427 um2, which is 2.85 W/mm2, so
the partition grid has straps over the SRAM row. The CSI SRAMs count 6 mW each.

The peak workload is full-rate four-stream data with random bins while the engine rewrites the shadow
banks (bench run +test=workload). Sign-off's power check runs it on the final netlist with extracted
wires, and its figures are the powers used below.

Sizing the mesh
---------------

Each rail's current enters at a few bumps and spreads out through M9 and M8, so the mesh is sized from
the current per bump. M7 and the vias below it carry the same current spread over hundreds of crossings
and add little.

==========  =========================================  ========  ========  =====  ===============
rail        load                                       power     current   bumps  current a bump
==========  =========================================  ========  ========  =====  ===============
VDD_PRC     four partitions at 65.0 mW                 260.0 mW  412.7 mA  21     18.8 to 20.6 mA
VDD         top cells 49.3 mW, CSI SRAMs 2 x 9.9 mW    69.1 mW   109.7 mA  7      15.7 mA
VSS         both                                       329.1 mW  522.4 mA  28     18.6 mA (mean)
==========  =========================================  ========  ========  =====  ===============

The partition's 65.0 mW is its own sign-off run's figure, which sign-off also counts for each instance
at the top. The top's cells and the CSI SRAMs' Liberty power (3.9 mW each) come from the top's sign-off
power check on the routed layout, and each SRAM gets the specification's 6 mW on top. A north partition
row has ten VDD_PRC bumps for two partitions (20.6 mA each) and a south row eleven (18.8 mA).

M8 and M9 are 0.4 ohm per square in sign-off, the same as M7, so a strap of width w has 0.4 / w ohm per
um. Seen from one net, straps of width w every p um act as a sheet of 0.4 p / w ohm per square in their
own direction. The old mesh had 1.6 um straps in pairs every 10 um (2.5 ohm per square). The new one has
2.0 um straps with 1.0 um between them, in pairs every 6 um (1.2 ohm per square, 0.20 ohm per um of
strap). That width is the deck's maximum for M8 and M9, and that gap is its spacing for straps longer
than 1 um, so each net gets a third of both layers. A bump that feeds an area A of uniform load through
a pad of radius r = 9.0 um (the circle of a 16 um pad's area) then sees about::

    dV = R_sheet * I / (2 pi) * (ln(R / r) - 1/2),   with R = sqrt(A / pi)

For a north partition row on the old mesh this gives 10.8 mV, or 1.71%. The flow's own analysis of
that grid at the same power gave 3.12%, 1.8 times as much, because a pad feeds only the two or three
straps of its net that pass under it and the current crowds into them near the pad. The same
factor is kept for the new mesh. The percentages are of 0.63 V, and all figures in this table are estimates.

==============================  =====  ========  =========  =======  ======  ===========
region and rail                 bumps  a bump    area each  R        sheet   times 1.8
==============================  =====  ========  =========  =======  ======  ===========
VDD_PRC, north row, old mesh    8      25.8 mA   5,697 um2  42.6 um  1.71%   3.12%
VDD_PRC, north row              10     20.6 mA   4,557 um2  38.1 um  0.59%   1.07%
VDD_PRC, south row              11     18.8 mA   4,143 um2  36.3 um  0.51%   0.92%
VSS, north row                  11     18.8 mA   4,143 um2  36.3 um  0.51%   0.92%
VSS, south row                  10     20.6 mA   4,557 um2  38.1 um  0.59%   1.07%
VDD and VSS, spine              7      15.7 mA   6,095 um2  44.0 um  0.52%   0.94%
==============================  =====  ========  =========  =======  ======  ===========

In the spine the grid below M8 adds its own drop, because the cells' rails reach M8 through M5, M6 and
M7. That grid is as it was, and the flow's analysis puts the spine's VDD at 1.08% in all.

The vias are arrays at every crossing of two straps of one net. Their counts per partition and the
current through each array, at 103.2 mA per partition, show that they are not where the drop is:

=========  =============================  ======  =========  ==========  ==========  ========
via        where                          cuts    ohm each   per net     current     drop
=========  =============================  ======  =========  ==========  ==========  ========
V8         M8 under M9, 2.0 x 2.0 um      306     0.021      about 630   0.16 mA     < 0.01 mV
V7         M7 under M8, 0.544 x 2.0 um    182     0.045      374         0.28 mA     0.01 mV
V6         partition M6 pin under M7      28      0.29       527         0.20 mA     0.06 mV
=========  =============================  ======  =========  ==========  ==========  ========

The centre strap adds 30 V6 and 22 V7 arrays a partition on VDD_PRC. The cut resistances are the
platform's (V6 and V7 8.2 ohm, V8 6.3 ohm a cut). V8 keeps a cut pitch of 0.114 um and V6 one of
0.078 um, which the kit's spacing rules need. Near a bump the current of a pad passes through about
nine V8 arrays under it (2.3 mA each, 0.05 mV), so the vias stay negligible there too.

Sign-off's load model
---------------------

The estimates above spread each partition's current over its pins, as the flow's analysis does.
Sign-off instead draws a partition's current from its M6 pins where they cross the partition's vertical
centre line (x = 87.43 um in the west column and 270.16 um in the east). Its current map of the 6 um
mesh shows this. On every pin row the two M6 pieces that end on the centre line carry 1.5 to 2.9 mA,
and all other pieces of the row under 0.2 mA. The nearest VDD_PRC M7 strap stood 4.1 um from the line
(the other 5.9 um), and the M6 pin between (0.288 um wide, about 1.3 ohm per um) took an estimated 12 to
16 mV of the 18.8 mV that sign-off gave VDD_PRC. The regular VSS strap happens to stand 0.87 um from
the line. A VDD_PRC strap on the line itself takes that piece out.

This is where sign-off puts the load, not where the partition draws it (its SRAM row, 73% of its power,
lies along the outer edge). The strap costs one M7 track width in each partition column, and global
routing of the same placement gives the same wire length and vias with it as without.

Results
-------

The grid was measured on the routed top of the frozen RTL, with the new grid put onto its routed
database in place of the old one ("halimede_prc: power grid to the bumps"). Every signal wire stays as
routed. The flow's analysis takes the SS supply of 0.63 V, a 16 um square source at each bump and the
partitions' current spread over their pins. Sign-off takes the typical supply of 0.70 V, which its power
check uses, its points on the M9 straps under each pad and its load model above. Both use the powers in
the first table of this section.

=========================================  ======  =======  ======  =====
run                                        VDD     VDD_PRC  VSS     share
=========================================  ======  =======  ======  =====
partition, sign-off, workload (65.0 mW)            0.22%    0.21%   0.4%
top, pairs every 10 um, flow analysis      1.47%   3.12%    2.18%   2.0%
top, pairs every 10 um, sign-off           1.15%   3.83%    3.08%   2.0%
top, pairs every 6 um, flow analysis       1.08%   1.13%    1.07%   2.0%
top, pairs every 6 um, sign-off            0.76%   2.68%    1.84%   2.0%
top, and the centre straps, sign-off       0.76%   1.46%    1.84%   2.0%
top, pairs every 10 um, partitions off     1.459%           1.351%  2.0%
top, final layout, sign-off                0.62%   1.46%    1.83%   2.0%
top, final layout, partitions off          0.798%           0.776%  2.0%
partition, 1.3, sign-off (45.3 mW)                 0.14%    0.18%   0.4%
top, release 1.3, sign-off                 0.60%   1.02%    1.28%   2.0%
top, release 1.3, partitions off           0.652%           0.662%  2.0%
=========================================  ======  =======  ======  =====

The three rows of release 1.3 are from the make signoff run at 2e0f98d, with each partition at its own
run's 45.27 mW; the drop falls with the partitions' power.

All three rails are within the top's share in sign-off, VSS with the least margin (12.9 mV at the
north-east partition's centre line, where the regular VSS strap stands 0.87 um off). The figures use
the partitions' power from their own run (65.04 mW each) and the CSI SRAMs at 9.9 mW. The partition
figures are from "prc_partition: first full sign-off run".

The two rows of the final layout are from the last make signoff, run from a clean checkout at commit
ab1b29a ("make signoff from a clean checkout with the twelfth bench run"). There sign-off gave the top's
drop with the partitions on, and the project's own check, make ir-domain-off, the drop with them off.
That check simulates bypass traffic on the top's final netlist with every partition replaced by a model
whose outputs are X. It takes the power at the slow corner (0.63 V) from that activity, with the
partitions at zero and each CSI SRAM at 6 mW, and analyses VDD and VSS with extracted wires, fed at
their bumps. The final layout carries the mesh of pairs every 6 um with the centre straps. The row
above them is the same check's first run, on the first routed top with the mesh of pairs every 10 um and
56.8 mW in the grid ("Both levels flat: timing, clk_bb skew and the drop with the partitions off").


Known deviations
================

These are the places where the block does not yet do what the requirements or this specification ask.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - partition size
     - The estimate is 63,000 placed instances. At LANES 12, the top of its range, the partition
       synthesizes to 34,098 cells and its sign-off layout holds 37,125 placed cells, about 59% of the
       estimate. The miss stands.
   * - top size
     - The estimate is 38,000 placed instances. The top synthesizes to 46,645 cells and its signed-off
       layout holds 61,907 placed cells without taps; the clock tree, hold repair and the ECO stages add
       the difference.
