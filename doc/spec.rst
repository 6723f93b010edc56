==========================
halimede-prc specification
==========================

halimede-prc is the transmit precoder of the 802.11ay access-point baseband. It takes four
frequency-domain streams from the FFT blocks, multiplies every bin by a 4x4 complex precoder that is
chosen per group of four bins, and hands four transmit chains to the IFFT blocks. It is built in ASAP7
for 1.41 GHz at the slow corner (SS, 0.63 V, 100 C), with about 290,000 placed instances and 26 SRAMs
on two supply rails.

This document is the plan of the block. The ports, registers and packet formats are in the interface
specification, and the faults found in the plan, with their fixes, are in the design review.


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
     - skid register per stream, join of the four streams, credit gate, block kind and framing
   * - top
     - corner turn
     - sends beat position p of every stream to partition p as one 96-bit vector, with its group
       index and bank
   * - top
     - pass-through line
     - fixed-latency delay line from west to east, with the spatial map, for training, guard and
       bypass traffic
   * - top
     - gather
     - clamps every partition output bit under isolation, puts the partitions' bins back into chain
       beats and selects partition or pass-through data
   * - top
     - feedback front end
     - clk_fb interface with the packet-open flag, asynchronous FIFO of 32-bit words into clk_bb
   * - top
     - feedback parser
     - CSI records and configuration packets, configuration registers, fb error counter
   * - top
     - CSI store
     - two 256x256 SRAMs (``u_csi_lo``, ``u_csi_hi``), one record per group, and their BIST engine
   * - top
     - ZF engine
     - computes each group's precoder, writes it to the four shadow banks, keeps the bank register and set_ready
   * - top
     - power sequencer
     - isolation, partition reset, power handshake, reload, path select, MBIST sequencing
   * - top
     - TAP and MBIST control
     - IEEE 1149.1 TAP on tck, status snapshot, start and result of every BIST engine
   * - partition
     - input and scheduler
     - registers the vector, starts the coefficient read, places the vector's 16 products on the
       lanes
   * - partition
     - coefficient store
     - six 256x128 SRAMs, banks 0 and 1 with three 128-bit slices each
   * - partition
     - coefficient fan-out
     - holds the matrices and vectors of two consecutive groups (768 + 192 bits) for the lanes
   * - partition
     - lanes
     - LANES complex multipliers (12x12-bit I/Q), row sums, rounding and saturation to 12 bits
   * - partition
     - output alignment
     - re-times every bin to the fixed latency
   * - partition
     - BIST engine
     - March C- over the six SRAMs at clk_bb


Datapath pipeline
=================

The datapath is counted in clk_bb edges from the edge at which the four streams' beats of a group are
accepted (the last of them, if the streams are skewed) to the edge at which the chain beat is valid in
the egress register. That count, LATENCY, is the same for every bin and every kind of block. The
pass-through line has exactly the same number of stages, so blocks of any kind follow each other at the
chains with the same spacing as at the streams.

S below is SCHED_EDGES, the number of edges that the lane schedule spreads over (see the next section).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - edge
     - functional path
     - pass-through line
   * - 0
     - ingress register at the west end of the spine
     - ingress register
   * - 1
     - corner-turn stage in the spine
     - line stage 1
   * - 2
     - partition input register, coefficient read address to the SRAMs
     - line stage 2
   * - 3
     - SRAM read
     - line stages 3 to LATENCY-2
   * - 4
     - SRAM data register
     -
   * - 5
     - fan-out register (two groups' matrices and vectors reach the lanes)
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
     - round and saturate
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
output register.

One bin's path
--------------

Take bin 22 of stream 1 in a data block at LANES 10 (LATENCY 14). It sits in beat 5 (group 5) at
position 2, bits [71:48].

* Edge 0: the four streams' beat 5 (bins 20 to 23 of each) is in the ingress register.
* Edge 1: the corner turn builds the vector for ``u_part2``. Bits [71:48] of stream k's beat become
  x[k] at bits [24k+23:24k], so bin 22 of stream 1 is x[1]. The vector carries group 5 and the bank
  that was active when the block started.
* Edge 2: ``u_part2`` registers the vector and sends address 5 to the three slices of that bank.
* Edges 3 to 5: the 384-bit matrix of group 5 is read, registered and put on the fan-out register.
* Edges 6 to 10: the 16 products W[m][k] x[k] are made and summed per row, over at most three cycles.
* Edges 11 and 12: the four row sums are rounded and saturated, and y[m] sits at bits [24m+23:24m] of
  the partition output register.
* Edge 13: each bit passes its clamp and is captured by the top's return register.
* Edge 14: the gather puts y[m] into bits [71:48] of chain m's beat 5, so it leaves as bin 22 of every
  chain, 14 edges after the beat was accepted.


Lane schedule and latency
=========================

A partition completes one vector (one group) in 16 complex products, 4 rows of 4. The lanes run as
a row of product slots, LANES slots per cycle. At full rate, vector v takes slots 16v to 16v+15 in row
order (product p = 4m + k for row m and stream k), so a vector's products can straddle two, three or
four cycles and one cycle can hold products of two groups. The fan-out register therefore holds two
groups' matrices and vectors, and each lane selects its own. A row that is split across cycles keeps
its partial sum until the rest arrives.

This is the schedule at LANES 10, with the credit gate (next section) letting vectors in at cycles 0, 1,
3, 4 and 6.

=====  ===============================================
cycle  lanes 0 to 9
=====  ===============================================
0      vector 0, products 0 to 9
1      vector 0, products 10 to 15 (lanes 0 to 5), vector 1, products 0 to 3 (lanes 6 to 9)
2      vector 1, products 4 to 13
3      vector 1, products 14 and 15 (lanes 0, 1), vector 2, products 0 to 7 (lanes 2 to 9)
4      vector 2, products 8 to 15 (lanes 0 to 7), vector 3, products 0 and 1 (lanes 8, 9)
5      vector 3, products 2 to 11
6      vector 3, products 12 to 15 (lanes 0 to 3), vector 4, products 0 to 5 (lanes 4 to 9)
7      vector 4, products 6 to 15
=====  ===============================================

Vector 1 spans cycles 1 to 3. Row 0 is done in cycle 1 and rows 1 and 2 in cycle 2, while row 3 is
split: products 12 and 13 run on lanes 8 and 9 in cycle 2, products 14 and 15 on lanes 0 and 1 in
cycle 3. Vector 0 needs only cycles 0 and 1, so the output alignment holds it one edge longer. The
pattern repeats every 8 cycles with 5 vectors, which is LANES/16 vectors per cycle.

The longest span decides the schedule stage. A vector that enters with s slots of the current cycle
already taken ends in cycle floor((s + 15) / LANES) after its first, and the credit gate keeps s at
most LANES - gcd(16, LANES). The schedule stage S and the latency follow.

=====  ============  ==============  ======  =======  ==========
LANES  longest span  schedule edges  credit  LATENCY  PART_DEPTH
=====  ============  ==============  ======  =======  ==========
5      4 cycles      3               20      15       11
6      4 cycles      3               21      15       11
7      4 cycles      3               22      15       11
8      2 cycles      1               23      13       9
9      3 cycles      2               24      14       10
10     3 cycles      2               25      14       10
11     3 cycles      2               26      14       10
12     2 cycles      1               27      13       9
=====  ============  ==============  ======  =======  ==========

Every LANES in the range meets the 16-cycle limit. At the planned 10 lanes the latency is 14 and 2
edges are left for stages that placed timing may ask for.


Credit gate
===========

The credit gate sits in the top's ingress and holds data blocks to the rate that the lanes can take.
It keeps a credit c, which is CAP minus the product slots already taken in the current and later
cycles, with CAP = 16 + LANES - 1. It resets to CAP. In every cycle

* if a data group enters the functional path, c becomes min(c - 16 + LANES, CAP),
* otherwise c becomes min(c + LANES, CAP),

and a data group may enter only when c is at least 16. Training and guard groups, and every group
while the pass-through path is selected, cost nothing. The credit is kept across block boundaries, so a
data block that follows another data block starts without a bubble.

Entering with c at least 16 means at most LANES - 1 slots of the entry cycle are taken, which is what
bounds the span in the table above. Because c only ever moves by LANES or by 16 - LANES, the taken
slots are always a multiple of gcd(16, LANES), and that gives the tighter bound at LANES 6, 8, 10 and
12. The partition keeps the fixed latency for every arrival pattern that this gate allows.

At LANES 10 the credit runs 25, 19, 13, 23, 17, 11, 21, 15 and back to 25 over the 8 cycles of the
schedule above, and groups enter at cycles 0, 1, 3, 4 and 6.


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

At LANES 10 a full 1,024-bin data block takes 409.6 cycles, about 290 ns.


Sizing parameter
================

LANES is a constant of the package ``prc_pkg``, and every derived constant (SCHED_EDGES, LATENCY,
PART_DEPTH, CREDIT_CAP) is computed there. The partition is instantiated without a parameter
override, so the package is the only place where LANES is set. The range is 5 to 12, and 10 is
planned.

The partition estimate is 63,000 placed instances. We count the cells at the first synthesis and again
at the first placement, and then set LANES so that the placed count comes nearest 63,000. The placed
count is the one that matters, because placement and routing add buffers and the hold buffers on the
SRAM inputs. The outline is set from the first routed partition and frozen at RTL freeze.


Fixed-point formats
===================

All values are two's complement. "Scale" is the power of two that an integer is divided by to give
its value.

==================================  =====  ======  ==========================
quantity                            bits   scale   range of the value
==================================  =====  ======  ==========================
stream and chain bin, I and Q       12     2^11    [-1, 1)
precoder coefficient W, I and Q     12     2^11    [-1, 1)
CSI channel value H, I and Q        16     2^15    [-1, 1)
Gram matrix, augmented matrix A     24     2^12    [-2048, 2048)
ALPHA (configuration)               24     2^12    [-2048, 2048), below 1 LSB taken as 1 LSB
pivot reciprocal q (unsigned)       17     2^31    (2^15, 2^16] as an integer
==================================  =====  ======  ==========================


Partition arithmetic
====================

For each chain m and each component (I and Q) the partition computes

.. math::

   y[m] = \mathrm{sat}_{12}\Big(\mathrm{rnd}\big(\textstyle\sum_{k=0}^{3} W[m][k]\,x[k],\ 11\big)\Big)

The complex products are exact (re = ac - bd, im = ad + bc) and so is their sum. Each component of a
product fits 24 bits and the sum of four fits 26 bits. The functions used are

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
values and ALPHA is the configuration register.

.. code-block:: text

   1. Gram matrix, for i <= j
        G = sum over c of h[i][c] * conj(h[j][c])                   exact
        g[i][j] = sat24(rnd(G, 18))                                  per component
        g[j][i] = conj(g[i][j])                                      im negated, then sat24
      diagonal
        g[i][i].re = sat24(rnd(sum over c of |h[i][c]|^2, 18) + max(ALPHA, 1))
        g[i][i].im = 0

   2. Augmented matrix A, 4 rows by 8 columns
        A[i][j]   = g[i][j]                 j = 0..3
        A[i][4+c] = rnd(h[i][c], 3)         per component, scale 2^12

   3. For k = 0..3
        p = A[k][k].re; if p < 1 then p = 1
        n = bit length of p (1..23)
        e = n - 16
        m = p >> e if e >= 0, else p << -e              so 2^15 <= m < 2^16
        q = floor(2^31 / m)                             so 2^15 < q <= 2^16
        for j = k+1..7
          A[k][j] = sat24(rnd(A[k][j] * q, 19 + e))     per component, real times complex
        for every i != k, for j = k+1..7
          A[i][j] = sat24(A[i][j] - rnd(A[i][k] x A[k][j], 12))

   4. Y[i][c] = A[i][4+c]
      W[m][k] = conj(Y[k][m])                           im negated, then sat24
      coefficient[m][k] = sat12(rnd(W[m][k], OUT_SHIFT))   per component

In step 3, x is the exact complex product, rnd is applied to each component before the subtraction,
A[i][k] is the value from before step k and A[k][j] is the value just scaled. Columns up to k are not
updated and are never read again. Because p is normalized before the division, q keeps 16 significant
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

Schedule
--------

The work per group is fixed: 40 complex products for the Gram matrix, 22 real-by-complex scalings and
66 complex products for the elimination, and four reciprocals. The engine shares a few pipelined
complex multipliers and one pipelined reciprocal between these steps, and its schedule does not depend
on the data. It must average at most 150 cycles per group, so that a full set of 256 groups fits in
40,000 cycles: 256 x 150 = 38,400 cycles, plus at most 256 read retries (see CSI store), leaves about
1,300 cycles for the pipeline tail and for the wait after a swap.

A 24x24 multiply needs three pipeline stages at 709 ps and a 12x12 multiply two. The engine latches
ALPHA and OUT_SHIFT when a set starts and uses them for the whole set.


Feedback path
=============

The feedback port runs on clk_fb (500 MHz). The front end registers each 32-bit word and writes it
into an asynchronous FIFO that the parser reads in clk_bb. The parser takes one word per clk_bb cycle,
which is faster than the port can deliver, so the FIFO never fills and fb_ready stays 1 in normal
operation.

The parser knows three packets: a CSI record (a header and 16 channel values), a configuration write
(a header and one data word) and a compute command (one word). Anything else, and any packet of the
wrong length, is dropped through fb_last and counted. The formats and the registers are given in the
interface specification, sections Feedback packets and Configuration registers.

The stream is processed in order. A CSI record is written to the CSI store one cycle after its last
word is parsed, and a compute command reaches the engine after every earlier packet has been handled,
so a set always sees the records and the ALPHA and OUT_SHIFT values sent before its command.

Packet-open flag
----------------

The front end keeps a packet-open flag in the clk_fb domain. It is set when a word without fb_last is
accepted and cleared when a word with fb_last is accepted, and only rst_fb_n resets it. It exists for
one case. If a clk_bb reset empties the FIFO in the middle of a packet, the sender does not know and
goes on with the rest of that packet. With the flag still set, the front end accepts and discards
words up to and including the next fb_last before it passes anything to the FIFO again, so the tail of
the old packet is never parsed as a new one. A reset from the clk_fb side clears the flag, because the
sender starts a new packet after rst_fb_n.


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

The store keeps no valid bits. After the first power-on the SRAMs hold whatever they came up with, and
the host must write all 256 records before it relies on the precoders.


Coefficient banks and swap
==========================

Each partition has two banks, and the top keeps one ``active_bank`` register for all four. Data beats
only read the active bank and the engine only writes the other one, the shadow bank, so no SRAM is
read and written in the same cycle outside BIST. The bank that a beat reads travels with it as
``in_bank``.

A full set takes 768 writes (256 groups, three slices each), broadcast to the four partitions. The
engine keeps a ``set_ready`` flag, and these rules hold:

* set_ready is cleared when a set starts, which is before its first write, and by the swap itself.
* set_ready is set only after the last write of the set has landed in all four partitions' SRAMs.
* A swap happens only while set_ready is 1. In normal operation it happens at the first beat of a data
  block that enters the functional path. That beat, and every beat after it, carries the new bank.
  During a reload (power-up, or after MBIST) it happens as soon as set_ready rises, since no beat then
  reads the partitions.
* After a swap the engine waits LATENCY + 4 cycles before it writes the bank that was just retired, so
  no beat still in flight reads a word that is being rewritten.
* A compute command that arrives during a set is held and starts when that set ends. Further commands
  while one is held are merged with it.
* set_ready is also cleared when isolation is asserted for power-down and when MBIST starts, because
  the shadow contents are lost in both cases.

A swap therefore only ever activates a bank that holds one complete set. For example, a set that
finishes while only training blocks arrive keeps set_ready at 1 and waits. If a new compute command
comes first, set_ready falls as that set starts, the waiting set is overwritten, and the next data
block keeps the current bank until the new set is complete. A host that wants every set used sends the
next command only after the previous set has been swapped in.

The set time is counted from the cycle the set starts (for a held command, the cycle the previous set
ends) to the cycle set_ready rises, and the last one is readable through the TAP.


Pass-through line and spatial map
=================================

The pass-through line carries a whole beat of each stream from the ingress register to the egress
register in exactly LATENCY edges. In the functional state, training and guard blocks take it and go
through the spatial map, in which chain m takes stream SPATIAL_MAP[2m+1:2m]. The reset map is the
identity (stream k to chain k). While the partitions are off, reloading or under MBIST, every block of
every kind takes the line with the identity map and moves at one beat per cycle.

The path and the map are chosen for a whole block at its first beat and travel with its beats, so the
gather switches source exactly between blocks. A SPATIAL_MAP write therefore applies from the next
block.


Chains
======

The chains cannot be held back without breaking the fixed latency that the IFFT relies on. A beat is
presented at its fixed time, for one cycle, whether or not chain ready is high, and the IFFT must keep
chain ready high while the block is operating. A beat presented while ready is low is dropped. The
drop is counted per chain and sets a sticky overrun flag, and nothing else changes. Acceptance and
latency stay the same.


Power sequencing
================

The power sequencer is a clk_bb state machine in the top. Its outputs (iso_n, the partition reset,
pwr_off_req and the path select) are registers. iso_n is active low and reaches every clamp through a
buffer tree in always-on area. The handshake inputs (pwr_sleep, pwr_good, pwr_off_ack) are
asynchronous and each passes a two-flop synchronizer.

Power-down
----------

Power-down starts when pwr_sleep is 1 in the functional state.

1. At the next block boundary, every new block goes to the pass-through path with the identity map.
   A block boundary is the point after an accepted beat with _last, or any time no block is open, so
   with idle streams this is immediate.
2. The sequencer waits LATENCY + 2 cycles, so the partitions drain.
3. It clears iso_n, which clamps every partition output to 0, and clears set_ready. The engine
   abandons a set in progress.
4. One cycle later it raises pwr_off_req.
5. It waits until it sees pwr_off_ack = 1 and pwr_good = 0 together. Only then is power-down complete.

Power-up
--------

Power-up starts when pwr_sleep is 0 in the off state.

1. The sequencer drops pwr_off_req.
2. It waits for pwr_off_ack = 0, and only then looks at pwr_good and waits for pwr_good = 1. A pwr_good
   left over from before the controller has acted is therefore never used.
3. It holds the partition reset for 16 cycles and releases it.
4. The engine recomputes the full set from the CSI store into the shadow bank. A compute command held
   from before, or received while the domain was off, is merged into this reload.
5. The bank is swapped as soon as set_ready rises.
6. The sequencer sets iso_n.
7. At the next block boundary, new blocks take the functional path again.

Bypass traffic flows at one beat per cycle throughout both sequences. Power-up never waits for a data
block, so it completes with only training blocks arriving, or with none.

Requests in the middle of a sequence
------------------------------------

A change of pwr_sleep in the middle of a sequence is handled by where the sequence has got to. The
state names are those of the interface specification, section Status.

* Before isolation (ROUTE, DRAIN), pwr_sleep = 0 cancels the power-down. Nothing in the partitions has
  changed, so blocks that start after that take the functional path again.
* In ISOLATE, pwr_sleep = 0 leads to power-up from step 2. No request has been made, but the set was
  abandoned, so the partitions are reset and reloaded.
* Once pwr_off_req has risen (OFF_REQUEST), power-down always completes through pwr_off_ack = 1 and
  pwr_good = 0, and power-up follows at once if pwr_sleep is 0 by then.
* While power-up waits for the controller (WAIT_ACK_LOW, WAIT_GOOD), pwr_sleep = 1 returns to
  OFF_REQUEST. The partitions are still isolated and have not been touched.
* From PART_RESET on, power-up runs to ON, and a pwr_sleep = 1 then starts a new power-down.

The third rule is the one that matters. If the sequencer dropped pwr_off_req as soon as pwr_sleep fell,
it could see pwr_off_ack = 0 and a pwr_good = 1 that the controller is just about to withdraw, release
the partition reset, and reload into a rail that then goes down. Waiting for the full acknowledge
costs an off and on cycle, with its reload of up to 40,000 cycles, for a sleep request withdrawn late.

CSI records and configuration writes are accepted during both sequences, since the parser and the CSI
store are always on.


Power intent
============

There are two domains. PD_TOP is the whole top level on VDD, including the CSI SRAMs. PD_PRC holds
``u_part0`` to ``u_part3`` on VDD_PRC. Both share VSS and run at the same voltage, so no level shifters
are needed. The power switch is outside the block, in the chip's power controller.

The library has no isolation cells, so the isolation is built in the top's RTL. Every partition
output bit (out_valid, out_data, bist_done, bist_fail and scan_out) passes an AND2 clamp, the wrapper
``prc_clamp``, whose other input is iso_n. A clamp is connected directly to the partition pin, with no
buffer in between, and sits in front of the top's first register, so no top flop ever captures an
unclamped output. The whole top is always-on area, so the clamps and the iso_n tree lie in it by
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
clk_fb  south pin                             2.0 ns     feedback front end up to the FIFO
tck     south pin                             20 ns      TAP and its data registers
======  ====================================  =========  ======================================

The three clocks are asynchronous to each other. Every crossing is a two-flop synchronizer
(``prc_sync``), the Gray-coded pointers of the feedback FIFO, or, for multi-bit clk_bb values read
through the TAP, a snapshot of held data qualified by a synchronized toggle. Uncertainty is 21 ps for
setup and 8 ps for hold in every mode. Derates are 5% early and late on cells and wires, and 10% on
the SRAMs, whose timing views are typical only.

Each of rst_bb_n, rst_fb_n and trst_n is active low, asserts asynchronously at its pin and passes its
own reset synchronizer (``prc_reset_sync``). Every other flop has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. The partitions' rst_n is a register of the power sequencer.

While the logic behind a port is in reset, the port accepts nothing: stream ready and fb_ready are 0.

Reset of clk_bb alone (rst_bb_n)
--------------------------------

Every clk_bb flop returns to its reset value.

* The ingress, corner turn, pass-through line and gather are emptied. Beats in flight are lost and the
  chains show no beat for them. The credit returns to CAP.
* The configuration registers return to their reset values, and the drop counters, overrun flags, fb
  error counter, set count and last set time are cleared.
* The engine stops, a held compute command is dropped, active_bank returns to 0 and set_ready to 0.
* The clk_bb side of the feedback FIFO is reset, and so is its clk_fb side, through rst_bb_n
  synchronized into clk_fb. Words in the FIFO are lost. The packet-open flag is kept, so the rest of an
  interrupted packet is discarded through fb_last. A record is only written when all its words have
  been parsed, so the CSI store never holds a partial record.
* The power sequencer comes out of reset with iso_n = 0, the pass-through path selected, the partition
  reset asserted and pwr_off_req = 0. It then runs the power-up sequence from step 2 (wait for
  pwr_off_ack = 0, then pwr_good = 1), with the partition reset, a full reload from the CSI store, the
  swap, the release of isolation and the return to the functional path at the next block boundary.
  The reload uses the reset values of ALPHA and OUT_SHIFT, so a host that uses others must rewrite
  them and send a compute command.
* A running MBIST is aborted. A new MBIST needs the run bit written to 0 and then to 1 again.

The CSI SRAMs keep their contents, and the TAP is not affected.

Reset of clk_fb alone (rst_fb_n)
--------------------------------

The feedback front end and both sides of the FIFO are reset (rst_fb_n is synchronized into clk_bb for
the read side), the packet-open flag is cleared and the parser drops the packet it was assembling
without counting it. fb_ready is 0 until both sides are out of reset. Nothing else changes: the
datapath, the configuration registers, the CSI store, the engine and the sequencer go on. The sender
starts with a new packet.

Reset of tck alone (trst_n)
---------------------------

The TAP controller goes to Test-Logic-Reset with IDCODE in the instruction register, and its data
registers return to their reset values. The MBIST run bit falls, which ends a running MBIST exactly as
if the host had cleared it. Nothing in clk_bb or clk_fb is reset.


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

Both levels are full scan. The top has 16 chains and the partition has 4. Top chain c runs through a
top segment and then through chain c mod 4 of partition c div 4 (chain 6, for example, is top segment
6 followed by chain 2 of ``u_part1``). The RTL only declares scan_en, test_mode, scan_in and scan_out,
and the flow stitches the chains by location after a first global placement. A chain that changes
clock passes a lockup latch, and no chain ends on the first stage of a synchronizer.

The TAP controller and its registers stay off the chains. tck runs at 20 ns in shift while the chains
shift at 10 ns, so a scanned TAP flop would take every second bit.

scan_en and test_mode are never registered. They reach every level as buffer trees and are timed at
the shift clock, because a registered enable would leave the partition's chains one or two cycles
behind the top's. While test_mode is 1, iso_n is forced to 1, pwr_off_req is held at 0, the partition
reset is released and the reset synchronizers pass their pins straight through. Shifting through the
sequencer therefore can neither clamp the partitions' scan outputs nor toggle the request to the power
controller. VDD_PRC must be on during every scan test.

Clock gating
------------

Every large register bank (the pass-through stages, the fan-out registers, the engine's matrix store)
is clock-gated through the wrapper ``prc_clock_gate`` around the kit's ICG cell, whose scan enable is
scan_en, so all clocks run during shift.

Memory BIST
-----------

Every SRAM has a March C- engine at clk_bb: one in each partition for its six SRAMs, and one in the
CSI store for its two. The TAP starts them and reads their results through the MBIST instruction.
When the run bit is set, the MBIST control waits until the sequencer is in ON, sends every new block
to the pass-through path at the next block boundary and stops the feedback port (fb_ready = 0). The engine
abandons a set in progress and drops a held command. Once LATENCY + 2 cycles have passed and the
feedback FIFO is empty, all five BIST engines start at once. Isolation stays off, so that bist_done
and bist_fail reach the top.

The host must keep the streams idle and the feedback port quiet while MBIST runs. MBIST destroys the
contents of every SRAM, so when the run bit is cleared the top stays on the pass-through path with the
identity map until the host has rewritten all CSI records and sent a compute command, and that set has
been swapped in. Only then does the functional path return, at the next block boundary.


Floorplan
=========

Partition
---------

The partition is sized at 63% utilization, counting cells and SRAMs over the core area, measured on
the routed partition.

==========================================================  ================
item                                                        estimate
==========================================================  ================
placed instances                                            63,000
hold buffers on SRAM inputs (6 SRAMs x 138 inputs x 5)      about 4,100
cell area at 0.13 um2 per instance                          8,720 um2
with 16% growth in placement and routing (8 to 24% here)    10,100 um2
SRAMs, 6 x 16.72 x 84 um                                    8,430 um2
core area at 63%, (10,100 + 8,430) / 0.63                   29,400 um2
outline                                                     190 x 156 um
==========================================================  ================

The outline is 29,640 um2, so the plan sits at 62.5%. Its height follows from the SRAMs, which are 84
um tall: 84 um for the SRAM row, a 2 um halo and a 70 um band for the lanes. The width then follows
from the area.

The six SRAMs stand in a row along the outer edge, in three pairs. Slice j of bank 0 is mirrored
beside slice j of bank 1, so their pin edges face a common channel of about 15 um that holds the
slice's read multiplexer and hold buffers. A pair is then about 48 um wide, and the three pairs with
their gaps take about 160 of the 190 um. The lanes fill the band between the SRAMs and the spine edge,
each lane group fed by its own fan-out register.

All pins are on the spine edge: input and coefficient pins on its west half, output pins on its east
half and clk_bb at its centre. The partition has 255 input and 103 output signal pins, so each half of
the 190 um edge has ample room.

Top
---

The die is about 390 x 404 um.

* Width: two partitions of 190 um and a vertical channel of 10 um between them (at most 12 um).
* Height: two partitions of 156 um and a horizontal spine of 92 um between them.
* Aspect ratio 404 / 390 = 1.04, inside the limit of 1.2.

The spine height is set by the CSI SRAMs, which are 84 um tall and stand side by side at its centre,
with 4 um above and below for the top's boundary registers and clamps of the partition pins they face.
The top's cells come to about 38,000 x 0.13 um2 x 1.16 = 5,700 um2, and with the two SRAMs (5,590 um2)
they fill only about a third of the spine. The rest is needed for wiring, because the spine carries
the data across the die.

The densest point is the centre, where the SRAMs block M1 to M4 and only M6 runs east-west over them.
There, about 810 signals cross: the inputs of the two east partitions (2 x 106), the outputs of the two
west partitions (2 x 97) and the pass-through line (4 x 101). Over the 84 um SRAM height M6 has about
1,310 tracks, so the crossing needs about 62% of them before power straps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - spine, west end
     - stream pins (M4 and M6), ingress and skid registers, join and credit gate, start of the
       pass-through line
   * - spine, centre
     - CSI SRAMs, the left one mirrored so that both pin edges face the ZF engine between them,
       coefficient broadcast to the four partitions, clock root
   * - spine, beside each partition's pin edge
     - the top's boundary registers for that partition, with the clamps between its output pins and
       the return registers
   * - spine, east end
     - gather, source select, egress registers, chain pins (M4 and M6)
   * - spine, south side of centre
     - feedback front end and parser, TAP, MBIST control, power sequencer
   * - north partitions
     - ``u_part0`` (west) and ``u_part1`` (east), orientation R0
   * - south partitions
     - ``u_part2`` (west) and ``u_part3`` (east), orientation MX, so that every pin edge faces the
       spine

The west and east edges each carry 408 signal pins (4 x 101 stream or chain signals and 4 ready
signals) within the spine's 92 um, on M4 and M6, which is about 0.45 um per pin on each layer. The
south edge carries about 80 slow signals (feedback, TAP, power handshake, resets and scan). They reach
the spine up the channel on M3 and M5, where their buffers can be placed, or on M7 over the south
partitions. The 10 um channel has about 270 M3 and 200 M5 tracks.

Layers
------

Partitions route on M1 to M6 and carry their own grid on M1 to M6. The top routes on M1 to M7 and
crosses the partitions only on M7 (vertical in this kit). M8 and M9 carry power only.


Clock tree
==========

clk_bb enters on M7 at the south edge near the southwest corner, the point farthest from the
northeast partition. Its trunk runs straight north on M7 with a double-width rule over
``u_part2`` into the spine, then east on M6 to the centre of the spine, where an H-tree reaches the four
partition clock pins and the top's registers.

The 156 um over ``u_part2`` cannot take a buffer. With the kit's M7 values (12.5 ohm and 0.147 fF per
um at single width) that length has about 2 kohm and 23 fF, an Elmore delay of about 22 ps, and about
half that at double width, so the segment is short enough to run unbuffered.

=======================================================  =======
budget                                                   ps
=======================================================  =======
top tree, clk_bb pin to the partition clock pins         300
partition tree, clock pin to any register or SRAM        300
sum                                                      600
insertion limit                                          650
margin (5% derate on 600 is 30 ps)                       50
=======================================================  =======

The top's own registers are balanced to the partitions' insertion, so that every clk_bb register of the
hierarchy sees nearly the same delay. The skew limit of 120 ps over all of them, measured flat, is
split as 30 ps between the four partition clock pins, 60 ps inside a partition and 30 ps between the
top's registers and the partitions' registers.

clk_fb and tck are slow and have short trees near the south pins.


Power grid and IR drop
======================

Bumps at 50 um pitch cover the whole outline: VDD_PRC and VSS over the partitions, VDD and VSS over
the spine. On the 390 x 404 um outline this is a grid of 8 x 8 bumps, at x = 20 + 50i and y = 27 + 50j
um. Each partition lies under 4 x 3 of them (6 VDD_PRC and 6 VSS) and the spine under two rows of 8
(8 VDD and 8 VSS), with power and ground alternating, so VDD has 8 bumps, VDD_PRC 24 and VSS 32. The
sign-off feeds each net at its bumps, not over all straps.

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
few. The partition's SRAM row draws 24 mW (six SRAMs at 4 mW) in 8,430 um2, which is 2.85 W/mm2, so
the partition grid puts VDD_PRC and VSS straps over the SRAM row. The CSI SRAMs count 6 mW each. The
top's drop is run early with the SRAM powers, before the bump map is fixed, and the top's drop on VDD
with the partitions off is measured on the bypass workload by the project's own IR drop runs.

The peak workload is full-rate four-stream data with random bins while the engine rewrites the shadow
banks (bench run +test=workload), which also gives the activity for power.
