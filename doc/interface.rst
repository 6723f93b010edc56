======================
halimede-prc interface
======================

halimede-prc has four stream ports on its west edge, four chain ports on its east edge, and a
feedback port, a TAP, a power handshake and the test ports on its south edge. Inside, the top drives
four identical partitions. This document gives everything that can be seen at these ports and at the
partition boundary. The design behind it is described in the specification.


Top ports
=========

k and m run from 0 to 3. "async" marks an input that is synchronized inside.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_bb
     - in
     - 1
     -
     - baseband clock, 709 ps, pin at the southwest corner
   * - rst_bb_n
     - in
     - 1
     - async
     - reset of the clk_bb domain, active low
   * - clk_fb
     - in
     - 1
     -
     - feedback clock, 2.0 ns
   * - rst_fb_n
     - in
     - 1
     - async
     - reset of the clk_fb domain, active low

Streams (west)
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - stream{k}_data
     - in
     - 96
     - clk_bb
     - four bins, see Beats
   * - stream{k}_valid
     - in
     - 1
     - clk_bb
     - a beat is presented
   * - stream{k}_first
     - in
     - 1
     - clk_bb
     - first beat of a block, used on stream 0 only
   * - stream{k}_last
     - in
     - 1
     - clk_bb
     - last beat of a block, used on stream 0 only
   * - stream{k}_kind
     - in
     - 2
     - clk_bb
     - 0 data, 1 training, 2 guard, 3 reserved and taken as guard, used on stream 0 only
   * - stream{k}_ready
     - out
     - 1
     - clk_bb
     - registered, the beat is accepted at an edge where valid and ready are both 1

Chains (east)
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - chain{m}_data
     - out
     - 96
     - clk_bb
     - four bins, see Beats
   * - chain{m}_valid
     - out
     - 1
     - clk_bb
     - a beat is presented, for one cycle, at its fixed time
   * - chain{m}_first
     - out
     - 1
     - clk_bb
     - first beat of a block
   * - chain{m}_last
     - out
     - 1
     - clk_bb
     - last beat of a block
   * - chain{m}_kind
     - out
     - 2
     - clk_bb
     - kind of the block
   * - chain{m}_ready
     - in
     - 1
     - clk_bb
     - must be 1 while the block is operating, a beat presented while it is 0 is dropped

Feedback (south)
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - fb_data
     - in
     - 32
     - clk_fb
     - packet word
   * - fb_valid
     - in
     - 1
     - clk_fb
     - a word is presented
   * - fb_last
     - in
     - 1
     - clk_fb
     - last word of a packet
   * - fb_ready
     - out
     - 1
     - clk_fb
     - registered, the word is accepted at an edge where fb_valid and fb_ready are both 1

TAP (south)
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - tck
     - in
     - 1
     -
     - test clock, 20 ns
   * - trst_n
     - in
     - 1
     - async
     - TAP reset, active low
   * - tms
     - in
     - 1
     - tck
     - mode select, sampled on the rising edge
   * - tdi
     - in
     - 1
     - tck
     - data in, sampled on the rising edge
   * - tdo
     - out
     - 1
     - tck
     - data out, changes on the falling edge, 0 outside Shift-IR and Shift-DR and for the whole
       of a trst_n pulse

Power handshake (south)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - pwr_sleep
     - in
     - 1
     - async
     - 1 asks for the switched domain to go off, 0 for it to come on
   * - pwr_off_req
     - out
     - 1
     - clk_bb register
     - 1 when the partitions are isolated and VDD_PRC may be switched off
   * - pwr_off_ack
     - in
     - 1
     - async
     - the controller has answered pwr_off_req = 1
   * - pwr_good
     - in
     - 1
     - async
     - VDD_PRC is on and within its limits

Test (south)
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - scan_en
     - in
     - 1
     - shift
     - scan shift enable, reaches every flop through a buffer tree
   * - test_mode
     - in
     - 1
     - shift
     - forces iso_n = 1, pwr_off_req = 0, the sequencer's partition reset released and every
       reset synchronizer bypassed to its pin
   * - scan_in
     - in
     - 16
     - shift
     - chain inputs
   * - scan_out
     - out
     - 16
     - shift
     - chain outputs, each leaving through a partition clamp

Port budgets
------------

External delays are given against the port's clock. Every top port is driven by a BUFx4_ASAP7_75t_R and
loaded with 10 fF in every mode.

==========================================  ===========  ============  ========
ports                                       input delay  output delay  clock
==========================================  ===========  ============  ========
stream data, valid, first, last, kind       300 ps                     clk_bb
stream ready                                             300 ps        clk_bb
chain data, valid, first, last, kind                     320 ps        clk_bb
chain ready                                 320 ps                     clk_bb
fb_data, fb_valid, fb_last                  0.9 ns                     clk_fb
fb_ready                                                 0.9 ns        clk_fb
tms, tdi                                    9 ns                       tck
tdo                                                      9 ns          tck
scan_in (shift mode only)                   4.0 ns                     shift
scan_out (shift mode only)                               4.0 ns        shift
scan_en, test_mode                          none                       case analysis
pwr_sleep, pwr_good, pwr_off_ack, resets    none                       async
==========================================  ===========  ============  ========

The shift clock is 10 ns. scan_en and test_mode are held constant by case analysis in every mode. In the
functional and bypass modes the scan ports carry no functional data and are not timed. Note that tdo
leaves on the falling edge of tck, so its path inside the block has only 20 - 10 - 9 = 1 ns.


Beats
=====

A beat carries four bins of one stream or chain. Bin 4n+i of a block is in bits [24i+23:24i] of beat
n, with I in the upper 12 bits and Q in the lower 12, both two's complement with the value int / 2^11.
Beat n of a block is group n. A block has 1 to 256 beats, so up to 1,024 bins.

For example, if bin 4n+3 of a stream is 0.5 - 0.25j, beat n has 1024 (0x400) in bits [95:84] and
-512 (0xE00) in bits [83:72].

Framing
-------

The first beat of a block has _first = 1 and the last has _last = 1. A one-beat block has both. _kind
is the same on every beat of a block. The four streams present aligned blocks: same kind, same length,
and beat n of every stream in the same cycle. A block boundary is the point after an accepted beat
with _last = 1, or any time when no block is open.

The ingress takes _first, _last and _kind from stream 0 and ignores them on streams 1 to 3. The path
of a block follows the kind of its first beat, and each chain beat carries the kind of its own stream 0
beat. A block of kind 3 takes the pass-through line like a guard block and leaves with kind 3. If the
framing is broken, the outcome is still defined: a beat accepted while no block is open starts a block,
a beat with _first = 1 inside an open block starts a new block with group 0, and the group index of a
block longer than 256 beats wraps to 0. Chain _first and _last copy stream 0's bits of each beat, so a
block that starts without _first also leaves without it.

Stream acceptance
-----------------

A group is accepted at the edge at which the last of its four stream beats is accepted, and the
latency counts from that edge. Each stream has one holding register, and an accepted group always
leaves it in the next cycle. Stream ready is a register and never depends on the same cycle's inputs.
Out of reset, stream k's ready is 1 in cycle t+1 when both of these hold:

* stream k's holding register will be free in t+1, because it holds no beat or because its group leaves
  in t+1,
* the credit gate has room in t+2 for a data group that completes in t+1.

The credit rule is given in the specification, section Credit gate. The kind of a beat is not known
before it arrives, so every group waits for credit. The groups of a training or guard block cost none,
so once such a block is under way ready stays 1. Where one follows a data block, at most one cycle is
lost at LANES 8 to 12, two at LANES 6 and 7, and three at LANES 5. While
the pass-through path is selected for every block (the sequencer not in ON, or a memory test running),
no group costs credit and ready is limited only by alignment. At LANES 12 and full rate a data block is
accepted at three groups in every four cycles.

If the streams are skewed, a stream whose beat arrives early has it accepted into its holding register,
and its ready then stays 0 until the other three beats have been accepted. The group's latency counts
from the last acceptance.


Chain presentation
------------------

Each group leaves on all four chains exactly LATENCY edges after it was accepted (13 at LANES 12).
chain{m}_valid is 1 for that one cycle, and _first, _last and _kind are those of the block. The data is

* the precoded bins y[m], for a data block in the functional state,
* stream SPATIAL_MAP[2m+1:2m], for a training or guard block in the functional state,
* stream m, for every block that starts while the sequencer is not in ON or a memory test runs.

From release 1.1 a chain can be muted. Every beat of a block that is muted on chain m carries 0 in all 96
bits of chain{m}_data, whichever of the sources above the block comes from. _valid, _first, _last and
_kind, the latency, acceptance, the drop counter and the overrun flag are exactly as for a block that is
not muted, and the other chains are not affected. A block is muted on a chain from its first beat to its
last, or not at all, as CHAIN_MUTE decides (see Configuration registers). At the chains a block starts as
it does at the ingress, with a beat that has _first = 1 or that is presented while no block is open, so a
block that starts without _first is also muted as a whole or not at all.

While _valid is 0 the other chain outputs carry no beat and are not checked. The egress data register is
loaded only with a beat, so chain data holds its last beat while _valid is 0. A beat presented while
chain{m}_ready is 0 is dropped for that chain only: drop counter m counts it and overrun flag m is set,
two cycles after the drop. Nothing else changes, and acceptance and latency stay the same.


Feedback port
=============

The feedback port is a valid/ready port of 32-bit words on clk_fb, and fb_last marks the last word
of a packet. fb_ready is a register output and changes only at rising edges of clk_fb, so a sender may
read it anywhere within its output delay. It is 1 whenever the front end and both sides of the FIFO are
out of reset and the FIFO has room. The parser is faster than the port, so the FIFO (16 words) never
fills in normal operation.

After a clk_bb reset that came in the middle of a packet, the front end accepts the rest of that
packet up to and including fb_last and discards it (the packet-open flag, see the specification,
section Feedback path). After rst_fb_n the sender must start with a new packet. A word accepted at
the first edge of either reset is lost, as section Resets at the ports describes.

Feedback packets
----------------

The first word is the header, and its bits [31:28] give the type. Header bits that a type does not
use are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 24 42

   * - type
     - packet
     - words
     - header fields
     - following words
   * - 0x1
     - CSI record
     - 17
     - [7:0] group g
     - 16 words H[r][c], r = 0 to 3, c = 0 to 3, row by row, each {I[31:16], Q[15:0]} with the
       value int / 2^15
   * - 0x2
     - configuration write
     - 2
     - [15:8] register address
     - one data word, see Configuration registers
   * - 0x3
     - compute command
     - 1
     -
     - none. Computes a full set (groups 0 to 255) into the shadow bank

fb_last must be on the last word of the count given. A packet of any other type, a packet whose
fb_last comes early or late, and a configuration write to an unused address (0x05 to 0xFF, and 0x04
before release 1.1) are dropped whole through fb_last and counted once in the fb error counter, at the
word that shows the fault. That word comes before fb_last unless fb_last itself comes early. The parser
then starts again with the word after fb_last. A dropped CSI record writes nothing.

For example, the record of group 7 with H[0][0] = 0.5 starts with the words 0x1000_0007 and
0x4000_0000, and is written to the CSI store one cycle after its 17th word is parsed. A record that
arrives while a memory test runs is lost and not counted.

Packets are handled in the order they arrive. A compute command therefore sees every record and
configuration write sent before it.


Configuration registers
=======================

The registers are written by configuration packets and are not readable. Unused data bits are
ignored. rst_bb_n returns them to their reset values.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 32 26

   * - address
     - name
     - bits
     - reset
     - meaning
     - takes effect
   * - 0x00
     - ALPHA
     - [23:0]
     - 0x000100
     - regularization, unsigned at scale 2^12 (reset value 1/16), 0 acts as 1 LSB
     - at the launch of the next set
   * - 0x01
     - OUT_SHIFT
     - [3:0]
     - 0x1
     - right shift from the engine's scale 2^12 to the coefficient, 1 gives unit gain
     - at the launch of the next set
   * - 0x02
     - SPATIAL_MAP
     - [7:0]
     - 0xE4
     - chain m takes stream MAP[2m+1:2m] in training and guard blocks (0xE4 is the identity)
     - from the next block
   * - 0x03
     - STATUS_CLEAR
     - none
     -
     - any write clears the overrun flags, the drop counters and the fb error counter
     - all three at the second edge after the one at which another register would be written
   * - 0x04
     - CHAIN_MUTE
     - [3:0]
     - 0x0
     - bit m set mutes chain m, whose blocks are then presented with every data bit at 0 (release 1.1)
     - from the next block that the chain presents

The engine latches ALPHA and OUT_SHIFT when it launches a set. A set that is running keeps the values
it latched, and a set whose start was held uses the values at its own launch, which include writes that
arrived after its command. SPATIAL_MAP is read in the cycle after the edge that accepts a block's first
beat, so a block that is open keeps the old map. In bypass every block uses the identity map, whatever
SPATIAL_MAP holds. STATUS_CLEAR ignores its data word.

CHAIN_MUTE[m] is read in the cycle before the edge that presents a block's first beat on chain m. That is
the edge at which the egress register loads the beat, LATENCY edges after the block's first group was
accepted. The value read holds up to the block's last beat, so a block that is open on the chain keeps
its old mute. The register is written at the edge that ends the cycle in which the parser handles the
packet's data word, and a block takes the new value if its first beat is presented at a later edge than
that. A write at the edge that presents a first beat, or while a block is open, takes effect from the
next block that the chain presents. For example, at LANES 12 a block whose first group was accepted 12
edges before the write is presented one edge after it and takes the new value, while a block
accepted 13 edges before is presented at the edge of the write and keeps the old value to its last beat.

Note that a block's map and its mute are read LATENCY - 1 cycles apart. A block whose first beat leaves
the ingress before a SPATIAL_MAP write and is presented after a CHAIN_MUTE write takes the old map with
the new mute. The mute belongs to the chain and not to the stream, so chain m is zero whatever stream
SPATIAL_MAP gives it. It acts on the pass-through path as on the functional path, in bypass and during a
memory test alike, and power-down, power-up and the memory test leave CHAIN_MUTE as written.


Status
======

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - behaviour
   * - drop counter, per chain
     - 16 bits, counts beats dropped on that chain, saturates at 0xFFFF, changes two cycles after
       the drop
   * - overrun flag, per chain
     - set by the first drop on that chain, sticky
   * - fb error counter
     - 16 bits, counts dropped feedback packets, saturates at 0xFFFF
   * - set count
     - 16 bits, counts completed sets (reloads and sets whose writes were lost included), wraps,
       not cleared by STATUS_CLEAR
   * - last set time
     - 24 bits, cycles from the start of the last completed set to set_ready, saturating (33,895
       for a set at every LANES)
   * - sequencer state
     - 4-bit code, see below

STATUS_CLEAR clears the first three, all at the same clk_bb edge (see Configuration registers). An
event counted at that edge is counted after the clear, so a drop counted there leaves its counter at 1
and its flag set, and a dropped packet counted there leaves the fb error counter at 1. All of them
return to 0 on rst_bb_n.

====  ============  ==========================================================================
code  state         meaning
====  ============  ==========================================================================
0     ON            functional, partitions on
1     ROUTE         pwr_sleep seen, new blocks to the pass-through path, waiting for a boundary
2     DRAIN         waiting LATENCY + 2 cycles for the partitions to drain
3     ISOLATE       iso_n = 0, one cycle before OFF_REQUEST or WAIT_ACK_LOW
4     OFF_REQUEST   pwr_off_req = 1, partition reset on, waiting for pwr_off_ack = 1, pwr_good = 0
5     OFF           domain off, bypass
6     WAIT_ACK_LOW  pwr_off_req = 0, waiting for pwr_off_ack = 0 (also the state after rst_bb_n and
                    after a loss of the rail)
7     WAIT_GOOD     waiting for pwr_good = 1
8     PART_RESET    partition reset held for 16 cycles
9     RELOAD        reload set running, swap as soon as set_ready. If pwr_good has fallen since
                    the state was entered, the partition reset is on again and WAIT_ACK_LOW follows
                    the end of the set.
10    RELEASE       iso_n = 1, one cycle before bypass falls
====  ============  ==========================================================================

Codes 11 to 15 are not used. MBIST does not change the sequencer state, and its progress is read in
the MBIST register.


TAP
===

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register and has no
boundary-scan register. Capture-IR loads 0b0001. Every register shifts least significant bit first,
so bit 0 is the first bit on tdo. Test-Logic-Reset loads IDCODE and clears the MBIST run bit. Five tck
cycles with tms at 1 reach it, and so does trst_n.

When trst_n is asserted, tdo falls, the controller enters Test-Logic-Reset and the run bit falls at
once, whether tck runs or not. trst_n passes a two-stage reset synchronizer on tck, so after trst_n
rises the controller stays in Test-Logic-Reset at the first two rising edges and ignores tms there. It
follows tms from the third rising edge, so the first access after trst_n starts at that edge.

====  ===========  ====  =====================================================
code  instruction  bits  data register
====  ===========  ====  =====================================================
0x1   IDCODE       32    identification, selected at Test-Logic-Reset
0x8   MBIST        11    run bit, and done and fail per memory group
0x9   STATUS       136   status snapshot, read only
0xF   BYPASS       1     captures 0, also selected by every unused code
====  ===========  ====  =====================================================

IDCODE register
---------------

The value is 0x14A11001: version [31:28] = 0x1, part [27:12] = 0x4A11, manufacturer [11:1] = 0 (set
at chip integration) and bit 0 = 1.

MBIST register
--------------

=======  =======  ==========================================================================
bits     access   meaning
=======  =======  ==========================================================================
[0]      R/W      run, written at Update-DR
[5:1]    R        done, bit 1+g for memory group g
[10:6]   R        fail, bit 6+g for memory group g
=======  =======  ==========================================================================

Memory groups 0 to 3 are the six SRAMs of ``u_part0`` to ``u_part3``, and group 4 is the two CSI
SRAMs. Capture-DR reads back the run bit, and Update-DR writes only bit 0. The host sets run, polls
until all five done bits are 1, reads the fail bits and clears run. done rises when a group's March C-
has finished and stays 1 until run is cleared, fail is sticky while run is 1, and both read 0 while run
is 0. Each group's done and fail pair is always read as its old or its new value, and never shows done
without its final fail.

The run bit is a level. The test starts when the clk_bb side sees it at 1 while the power sequencer
is in ON (state 0) and no test is running. A run bit that is set in another state, or that is still 1
after rst_bb_n, waits until power-up has completed. From the run bit to the start there are two clk_bb
cycles of synchronizer, any wait for ON, the wait for no open block and LATENCY + 2 cycles of drain,
and the test then takes about 2,570 clk_bb cycles. The conditions that the host must keep during a
test are given in the specification, section Memory BIST. After the test every SRAM holds zeros.

STATUS register
---------------

=========  ================================================
bits       field
=========  ================================================
[3:0]      LANES
[7:4]      LATENCY
[11:8]     sequencer state
[15:12]    overrun flags, bit 12+m for chain m
[31:16]    fb error counter
[47:32]    set count
[71:48]    last set time in cycles
[87:72]    drop counter, chain 0
[103:88]   drop counter, chain 1
[119:104]  drop counter, chain 2
[135:120]  drop counter, chain 3
=========  ================================================

LANES reads 12 and LATENCY 13. Capture-DR loads a consistent snapshot of all fields, copied at one
clk_bb edge. The clk_bb side copies the fields every 256 clk_bb cycles, and a copy reaches tck within
four tck periods, so a captured value is at most 256 clk_bb cycles plus four tck periods old (about
260 ns) while tck runs. The first capture after tck restarts may show the copy from before the stop. A
check that reads STATUS after an event waits at least that long. After trst_n the fields
above bit 7 read 0 until the next copy, and after rst_bb_n they may show the values from before the
reset, or a mix of those and zeros, until then (see Status snapshot). Update-DR does nothing.

Every STATUS_CLEAR also gets a copy of its own, taken after the edge at which the clear reaches the
three fields. That copy shows them cleared, apart from events counted at or after that edge, and it
reaches tck within eight tck periods plus four clk_bb cycles of that edge (about 163 ns). Until then a
capture shows a copy from before the clear, so STATUS never shows some of the three cleared and others
not.


Power handshake
===============

The four handshake signals are levels. pwr_off_req is a clk_bb register, and the three inputs each
pass a two-flop synchronizer, so an input level must stay for at least 3 clk_bb cycles (about 2.2 ns)
to be seen.

.. code-block:: text

   pwr_sleep    ___/------------------------------\_________________________________
   iso_n        ----------\_________________________________________________/-------
   pwr_off_req  _____________/--------------------------\___________________________
   pwr_good     ------------------\________________________________/----------------
   pwr_off_ack  _______________________/-------------------\________________________
                   a      b  c    d    e          f     g  h       i        j

* a: pwr_sleep rises. The sequencer waits for a cycle with no block open and LATENCY + 2 cycles
  more.
* b: iso_n falls and the partition outputs are clamped.
* c: pwr_off_req rises one cycle later, and the partition reset is asserted.
* d: the controller lowers pwr_good before it starts to switch VDD_PRC off.
* e: with the rail off, the controller raises pwr_off_ack. Seeing pwr_off_ack = 1 and pwr_good = 0,
  the sequencer is off.
* f: pwr_sleep falls. g: pwr_off_req falls.
* h: the controller lowers pwr_off_ack and switches the rail on. Only now does the sequencer wait for
  pwr_good.
* i: the controller raises pwr_good when the rail is within its limits.
* j: after 16 cycles of partition reset, the reload (33,895 cycles at every LANES) and the swap, iso_n
  rises. One cycle later bypass falls, and blocks that start from then on are precoded.

Outside a power-down, that is in PART_RESET, RELOAD, RELEASE, ON, ROUTE and DRAIN, the block takes
pwr_good = 0 as a loss of the rail, whatever the controller's reason and however late it comes. In ON,
ROUTE and DRAIN, iso_n falls and bypass rises at the third rising edge of clk_bb after pwr_good falls
(the fourth if the fall lands close to an edge), and blocks whose first beat is accepted from the next
edge on take the pass-through path. In every case the partition reset is asserted, and power-up runs
again from WAIT_ACK_LOW, or the sequencer goes to OFF_REQUEST if pwr_sleep is 1. A reload that is
running when pwr_good falls is finished first, with the partition reset asserted, and then started
again. A fall of pwr_good is seen if it lasts at least 3 clk_bb cycles, like any other handshake level,
and it needs no longer. A shorter pulse may be missed or seen. The specification, section Power
sequencing, gives the state machine.

The most common case is a clk_bb reset after pwr_off_req has risen and before the controller has
answered. pwr_off_req falls with the reset, but the controller still owes the answer and gives it by
lowering pwr_good, switching the rail off and raising pwr_off_ack, then lowering pwr_off_ack and
switching the rail on again, since pwr_off_req is 0. The block may already be in power-up or in ON by
then, and it starts power-up again at the fall of pwr_good.

The power controller must follow these rules:

* pwr_good is 0 whenever VDD_PRC is not within its limits, and it falls at least 5 clk_bb cycles
  (3.5 ns) before the rail starts to go down. In a power-down the partitions are clamped long before,
  but a rail lost in ON is clamped only at the edge given above.
* Every pwr_off_req = 1 is answered with pwr_off_ack = 1, and pwr_off_ack stays 1 until pwr_off_req
  falls, even if the controller's own request has changed in between.
* pwr_off_ack rises only with the rail off and pwr_good at 0, it falls only after pwr_off_req has
  fallen, and pwr_good rises only after the rail is on.

The block guarantees these:

* pwr_off_req rises only while iso_n = 0. From ON it rises at least LATENCY + 3 cycles after the
  cycle with no block open.
* pwr_off_req falls only in the off state or after rst_bb_n, and it is 0 while test_mode is 1.
* Once iso_n has fallen, it rises only after pwr_good = 1 has been seen, the partition reset has been
  held for 16 cycles and a reload set has been written and swapped in, all with pwr_good at 1 since
  the last time it was seen at 0.


Partition ports
===============

All partition ports are on clk_bb and registered on both sides of the boundary, except the scan and
test ports. Each side has half the period (354 ps) for its part of the path, which is the external
delay used when the partition is signed off alone.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - clk_bb
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from the power sequencer through a corner-turn register,
       registered again at the pin
   * - in_valid
     - in
     - 1
     - a vector is present
   * - in_group
     - in
     - 8
     - group index, the coefficient address to read
   * - in_bank
     - in
     - 1
     - bank to read for this vector
   * - in_data
     - in
     - 96
     - x[k], stream k's value of the bin this partition owns, at bits [24k+23:24k]
   * - out_valid
     - out
     - 1
     - 1 exactly PART_DEPTH edges (9 at LANES 12) after the partition input register captured
       in_valid = 1
   * - out_data
     - out
     - 96
     - y[m], chain m's value of that bin, at bits [24m+23:24m], held while out_valid is 0
   * - coef_valid
     - in
     - 1
     - write one coefficient slice
   * - coef_bank
     - in
     - 1
     - bank to write, always the shadow bank
   * - coef_addr
     - in
     - 8
     - group index
   * - coef_slice
     - in
     - 2
     - slice 0 to 2, bits [128s+127:128s] of the matrix word, 3 is ignored
   * - coef_data
     - in
     - 128
     - slice data
   * - bist_start
     - in
     - 1
     - level, a rising edge starts March C- on all six SRAMs
   * - bist_done
     - out
     - 1
     - 1 when finished, until bist_start falls
   * - bist_fail
     - out
     - 1
     - sticky while bist_start is 1
   * - scan_en
     - in
     - 1
     - scan shift enable, unregistered
   * - test_mode
     - in
     - 1
     - test mode, unregistered
   * - scan_in
     - in
     - 4
     - chain inputs
   * - scan_out
     - out
     - 4
     - chain outputs, tied to 0 in the RTL until the flow stitches the chains

A coefficient write stores coef_data into word coef_addr of slice coef_slice of bank coef_bank. The
engine writes each group as slices 0, 1 and 2 in three consecutive cycles, to all four partitions in
the same cycles, and the partition accepts the slices in any order. A write to the bank that a vector
reads in the same cycle is a protocol error: an assertion fires and the write wins.

The partition takes rst_n into a register at the pin, so its logic enters and leaves reset one cycle
after rst_n. in_valid, coef_valid and bist_start are ignored in the first cycle in which rst_n is 1 and
taken from the second, and they are ignored from the second cycle in which rst_n is 0. out_valid,
bist_done and bist_fail are 0 while the logic is in reset.

bist_done rises about 2,566 cycles after bist_start rises and stays 1 until bist_start falls, and
bist_fail is sticky while bist_start is 1. Both are 0 while bist_start is 0, and they fall two edges
after bist_start falls. While bist_start is 1 the March engine owns the SRAM pins, vectors and
coefficient writes are ignored, and the SRAMs end holding zeros. Every output passes a clamp in the
top, so with iso_n = 0 the top sees all of them as 0.

At the partition level LATENCY is not visible, only PART_DEPTH. The partition input register is at
edge 2 of the top's count and the output register at edge LATENCY-2. The partition delivers the fixed
depth for every arrival pattern that the credit gate allows, with in_valid one cycle after the group
left the ingress, and an assertion fires if a vector would miss its slot.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset.

* Stream ready and chain valid are registers, so from the first rising edge of clk_bb after rst_bb_n
  falls until the reset ends every stream ready is 0 and no chain beat is presented. A stream beat taken
  at that first edge is lost with the beats in flight. After rst_bb_n rises, stream ready is 1 from the
  third rising edge of clk_bb at which rst_bb_n is 1 (one edge later if the release lands too close to
  an edge for the synchronizer), so the first beat can be accepted at the fourth. Blocks then move along
  the pass-through path until power-up has completed.
* fb_ready is a register too. It falls at the first rising edge of clk_fb after rst_bb_n or rst_fb_n
  falls, or at the second if the pin falls within the setup window of the first, and stays 0 until the
  reset ends. A word taken at an edge at which the reset pin is low, or at the first rising edge of
  clk_fb after rst_bb_n or rst_fb_n falls, is lost with the words in the FIFO, also where the pin has
  risen again before that edge (a pulse shorter than a clk_fb period, or one that came while clk_fb was
  stopped). The front end still counts it as sent, so after rst_bb_n a packet that it does not close is
  discarded through fb_last, and after rst_fb_n the sender starts a new packet.
* fb_ready is 1 from the fourth to the sixth rising edge of clk_fb at which rst_bb_n is 1 after rst_bb_n
  alone, and from the eighth or ninth at which rst_fb_n is 1 after rst_fb_n alone. After both, it is 1
  by the ninth rising edge after the later of the two rises. A rst_bb_n pulse shorter than 2.5 ns can
  end before the FIFO's clk_bb side has signalled its clear to clk_fb, and the release then passes three
  synchronizers in turn rather than one: fb_ready is 1 by the seventh edge, or by the eighth after a
  pulse shorter than 0.5 ns. The first word can be accepted at the edge after. These counts hold at the
  nominal clock periods, and a release too close to an edge for a synchronizer adds one edge. Of the
  three after a short pulse, two are on clk_fb and add an edge each. The third is on clk_bb, where the
  answer to the clk_fb side's echo takes three clk_bb periods, or four with a late edge (2.8 ns), and
  so ends before the second clk_fb edge after the echo either way. So fb_ready is 1 by the tenth edge in
  every case.
* Both clocks must run for the FIFO's two sides to leave reset, and the clk_fb period must be shorter
  than four clk_bb periods (2.8 ns) by more than a synchronizer's setup window. With a slower clk_fb, a
  release of rst_bb_n just after a clk_fb edge can leave the FIFO's clk_fb side in reset, with fb_ready
  0, until the next reset. At the nominal periods the margin is 0.8 ns.
* A beat or word that is presented in the first cycle after a reset ends is held by its sender until
  ready rises, and is then accepted like any other, except the word taken at the first rising edge of
  clk_fb after the pin fell. Beats and words accepted before a reset are lost.
* pwr_off_req is 0 from the first rising edge of clk_bb after rst_bb_n falls until the reset ends.
* During trst_n tdo is 0 and the MBIST run bit is 0, with tck running or stopped. The TAP follows tms
  from the third rising edge of tck after trst_n rises.

What each reset does inside is given in the specification, section Clocks and resets.


Clock-domain crossings
======================

clk_bb, clk_fb and tck are asynchronous to each other, and the power handshake inputs and the three
reset pins are asynchronous to all of them. The table lists every register that a signal from another
domain reaches, and the structure that makes the crossing safe. Register names are those of the
netlist, so a verification run can find them.

.. list-table::
   :header-rows: 1
   :widths: 30 32 14 24

   * - from
     - to (first register)
     - clocks
     - structure
   * - pwr_sleep, pwr_good, pwr_off_ack
     - ``u_power_seq.u_pwr_sync.stage1``
     - pin to clk_bb
     - synchronizer
   * - rst_bb_n
     - ``u_rst_bb_sync``, ``u_fb_fifo.u_rd_pin_sync``
     - pin to clk_bb, clk_fb
     - reset synchronizer
   * - rst_fb_n
     - ``u_rst_fb_sync``, ``u_fb_fifo.u_wr_pin_sync``
     - pin to clk_fb, clk_bb
     - reset synchronizer
   * - trst_n
     - ``u_tap.u_reset_sync``
     - pin to tck
     - reset synchronizer
   * - trst_n, through ``u_tap.u_reset_sync`` and the asynchronous reset of ``u_tap.mbist_run``
     - ``u_mbist.u_run_sync.stage1``
     - pin to clk_bb
     - synchronizer
   * - ``u_fb_fifo.wr_gray``
     - ``u_fb_fifo.u_wr_gray_sync.stage1``
     - clk_fb to clk_bb
     - Gray pointer, synchronizer
   * - ``u_fb_fifo.rd_gray``
     - ``u_fb_fifo.u_rd_gray_sync.stage1``
     - clk_bb to clk_fb
     - Gray pointer, synchronizer
   * - ``u_fb_fifo.wr_hold``, ``u_fb_fifo.wr_echo``
     - ``u_fb_fifo.u_wr_hold_sync.stage1``, ``u_fb_fifo.u_wr_echo_sync.stage1``
     - clk_fb to clk_bb
     - reset handshake, synchronizer
   * - ``u_fb_fifo.rd_hold``, ``u_fb_fifo.rd_echo``
     - ``u_fb_fifo.u_rd_hold_sync.stage1``, ``u_fb_fifo.u_rd_echo_sync.stage1``
     - clk_bb to clk_fb
     - reset handshake, synchronizer
   * - ``u_fb_fifo.slot[i].word``
     - ``u_fb_parser.word``, ``u_fb_parser.last``
     - clk_fb to clk_bb
     - FIFO words behind the synchronized write pointer
   * - ``u_tap.mbist_run``
     - ``u_mbist.u_run_sync.stage1``
     - tck to clk_bb
     - synchronizer
   * - ``u_mbist.done_q``, ``u_mbist.fail_q``
     - ``u_mbist.u_result_sync.stage1``
     - clk_bb to tck
     - synchronizer, one bit change per cycle
   * - ``u_status.flag``
     - ``u_status.u_flag_sync.stage1``
     - clk_bb to tck
     - toggle, synchronizer
   * - ``u_status.ack``
     - ``u_status.u_ack_sync.stage1``
     - tck to clk_bb
     - toggle, synchronizer
   * - ``u_status.held``
     - ``u_status.image``
     - clk_bb to tck
     - held data behind the synchronized flag
   * - scan_in
     - the partitions' scan_in pins
     - pin to clk_bb
     - scan only, see Scan inputs

Nothing else crosses. The partitions, the corner turn, the gather, the engine and the CSI store are on
clk_bb alone, and pwr_off_req leaves as a clk_bb register that the power controller reads on its own
clock.

Synchronizers
-------------

Every synchronizer is a ``prc_sync``, two flops on the destination clock. The first flop takes only the
foreign signal and drives only the second, and the logic reads only the second. A bus is synchronized
bit by bit, so it may cross this way only where at most one of its bits changes between two samples (a
Gray pointer, the MBIST result pairs), or where it is a set of independent levels (the power
handshake).

The constraints bound every crossing path, from the source register or pin to the first flop of a
synchronizer or to a capture register of held data, at 709 ps (one clk_bb period) and check no hold on
them. This keeps the skew between the bits of a Gray pointer below one period of its destination.

A level is seen at the destination two or three rising edges after it changes, so it must stay for at
least three destination periods to be seen. The host holds the MBIST run bit for a whole test.

Reset synchronizers
-------------------

Each reset pin reaches only the asynchronous reset pins of the two flops of its ``prc_reset_sync``.
Their output asserts as soon as the pin is asserted and releases at the second rising edge of the clock
after the pin rises. The TAP controller (``u_tap.state``), its instruction register (``u_tap.ir_shift``,
``u_tap.instruction``) and the run bit (``u_tap.mbist_run``) take the output of ``u_tap.u_reset_sync``
on an asynchronous reset, so trst_n clears them without tck, and they leave reset on tck. All other
logic takes the synchronized reset on a synchronous reset input, directly or through a copy register.

rst_bb_n and rst_fb_n each have a second synchronizer on the other side of the feedback FIFO
(``u_fb_fifo.u_rd_pin_sync`` on clk_fb and ``u_fb_fifo.u_wr_pin_sync`` on clk_bb), so either pin
empties both sides at once. trst_n has only the TAP's.

In test mode (test_mode = 1) every reset synchronizer passes its pin straight to its output, so the
tester controls the resets. The pin reaches that output through a kept AND cell with test_mode
(``u_bypass``), which is constant 0 in the functional and bypass modes, so there the pin's path ends at
that cell.

Feedback FIFO
-------------

The FIFO has 16 entries of 33 bits (fb_last and the word), held in clk_fb flops
(``u_fb_fifo.slot[i].word``). Each pointer is 5 bits, the entry address and a wrap bit, and is kept
both in binary and in Gray code on its own side. The Gray pointers cross, each bit through its own flop
of ``u_wr_gray_sync`` or ``u_rd_gray_sync``. One write or read changes one bit of a Gray pointer, so
the other side always samples the old or the new pointer, never a third value.

An entry is written through its own clock gate at the clk_fb edge at which wr_gray moves past it. The
read side selects the entry at its binary read pointer and the parser's input register
(``u_fb_parser.word`` and ``u_fb_parser.last``) takes the multiplexer's output at every clk_bb edge,
without a synchronizer. The parser uses the register only when ``u_fb_parser.take`` is 1, and take is
set on the same edge only if the FIFO showed a word, which follows from the synchronized write pointer.
The pointer needs two clk_bb edges to pass its synchronizer and one more to set the FIFO's valid, so an
entry has been still for more than two clk_bb periods when the parser takes it. The writer comes back
to that entry only after the read pointer has passed the clk_fb synchronizer. While the FIFO is empty
the input register may sample an entry that is being written, and may even go metastable, but the
parser takes no word then.

The two sides also exchange a reset handshake, four levels that each pass a ``prc_sync``:

==========  =========  ===================================================================
bit         clock      meaning
==========  =========  ===================================================================
wr_hold     clk_fb     set by a reset of the write side, cleared when wr_echo of the read
                       side is seen
wr_echo     clk_fb     the synchronized rd_hold, one edge later
rd_hold     clk_bb     set by a reset of the read side, cleared when the synchronized
                       wr_echo is seen
rd_echo     clk_bb     the synchronized wr_hold, one edge later
==========  =========  ===================================================================

A side clears its pointers during its own reset and while the other side's pin is asserted, while its
own hold is set, while it sees the other side's hold or echo, and from the release of the other side's
pin until that side's hold arrives (``wr_bridge`` and ``rd_bridge``). The echo is one edge behind the
synchronized hold, so an echo that reaches the other side means that this side has already cleared its
pointers. Both sides are therefore empty before either leaves reset, however short the reset pulse. The
Gray pointer synchronizers are reset by the clear of their own side.

MBIST run and results
---------------------

The run bit (``u_tap.mbist_run``) is a tck register written at Update-DR, and it passes
``u_mbist.u_run_sync`` to clk_bb as a level. trst_n clears it through its asynchronous reset, so a fall
of the run bit can also start at the trst_n pin. That path ends at the same synchronizer and has the
same 709 ps bound.

For each memory group the clk_bb side keeps a done and fail pair (``u_mbist.done_q``,
``u_mbist.fail_q``) that follows the engine's own pair one bit per clk_bb cycle. While done is 0 a
change of fail goes first, and while done is 1 a fall of done goes first. Each of the ten bits passes
its own flop of ``u_mbist.u_result_sync`` on tck. Two changes of a pair come at least one clk_bb period
apart, and the 709 ps bound keeps the later one from arriving first, so every tck sample of a pair is a
value that the pair really had, and done is never seen without its final fail.

Status snapshot
---------------

The STATUS fields are counted on clk_bb and read on tck. They cross as held data, with a toggle
handshake deciding when the held copy may be read.

====================  ======  ====================================================================
register              clock   function
====================  ======  ====================================================================
u_status.held         clk_bb  128-bit copy of the status fields, loaded only at a take
u_status.flag         clk_bb  toggles at every take
u_status.u_ack_sync   clk_bb  ack, synchronized
u_status.u_flag_sync  tck     flag, synchronized
u_status.ack          tck     the synchronized flag, one edge later
u_status.image        tck     loaded from held in the cycle in which the synchronized flag differs
                              from ack, read by Capture-DR of STATUS
====================  ======  ====================================================================

The clk_bb side holds the data. A copy is wanted every 256 clk_bb cycles and at every STATUS_CLEAR, and
it is taken only when the synchronized ack equals flag, which means that the tck side has taken the
previous copy. At a take, held is loaded and flag toggles on the same edge. held then stays still until
the next take.

The copy request of a STATUS_CLEAR is ``status_request``, the parser's clear pulse registered once. The
parser and the gather also register that pulse once before it clears their fields, so the request is
seen at the edge at which the three fields clear, and the earliest take for it is the next edge. If a
take falls on the request's edge, that take copies the fields from before the clear, and the request
stays pending for a copy of its own. Every copy is therefore taken either before the clear reaches the
three fields or after it.

The tck side synchronizes flag. In the tck cycle in which the synchronized flag differs from ack, the
clock gate of image opens and image takes held, and on the same edge ack takes the synchronized flag,
which closes the gate again. image is therefore loaded exactly once for every copy.

held needs no synchronizer, because it is still on both sides of the edge at which image takes it. The
synchronized flag changes at the second or third tck edge after the toggle, and image loads one edge
later, so held has been still for at least 40 ns (two tck periods) by then. The new ack must pass
``u_ack_sync`` before the next take, so held stays still for at least two clk_bb periods after that
edge. The 709 ps bound on the paths from held to image is far inside these margins.

A clk_bb reset is the exception. It clears held and flag at once, without the handshake, so a copy that
is in flight when rst_bb_n is asserted can leave image with a mix of old values and zeros, even within
one field. Where the reset changes flag, that change starts a copy of the cleared held, and a copy of
the new values follows within 256 clk_bb cycles of the reset's release. A STATUS capture within that
time after rst_bb_n may therefore not be a consistent snapshot. trst_n resets only the tck side (ack,
the synchronized flag and image), and the next copy after it is consistent.

Scan inputs
-----------

Each scan_in port reaches, through its port buffer, the scan_in pin of the partition whose chain starts
the top chain. In the functional and bypass modes scan_in is not timed, so that pin counts as a crossing
from an asynchronous input. Inside the partition the pin reaches only the SI pin of the chain's first
flop, and scan_en = 0 deselects that pin, so nothing is captured from it.


Requests that meet
==================

Wherever two requests can meet on one address or resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - CSI record write and an engine read of the CSI store in the same cycle
     - The parser writes. The engine reads again in the next cycle. A retry never meets another
       write, so a group costs at most one retry, and the set time does not change.
   * - CSI record for group g while a set is being computed
     - The set uses the old or the new record of g as a whole, never a mix: the new one if the write
       lands in or before the cycle of the engine's read of g, the old one otherwise.
   * - two records for one group
     - The later one in the stream is kept.
   * - CSI record while a memory test runs
     - The record is lost and not counted.
   * - coefficient write and the active bank
     - Never. The engine writes only the shadow bank, so no partition SRAM is read and written in one
       cycle outside BIST.
   * - swap and beats in flight
     - Each beat carries its bank, so beats that left the ingress before the swapping beat read the
       old bank. The engine launches no set for LATENCY + 4 cycles after a swap, and a set's first
       write comes about 230 cycles after its start.
   * - swap and set_ready rising in the same cycle
     - A data block swaps if set_ready is 1 in the cycle in which its first beat leaves the ingress,
       the cycle after the edge that accepts it. set_ready rises four cycles after the engine presents
       the set's last slice. Otherwise the block keeps the current bank and the swap waits for the next
       data block.
   * - swap of a reload set and a data block
     - Never. A reload set is swapped as soon as set_ready rises, while every block takes the
       pass-through path.
   * - configuration write during a set computation
     - ALPHA and OUT_SHIFT are latched when the engine launches a set. A running set keeps the values
       it latched. A held set uses the values at its own launch.
   * - SPATIAL_MAP write in the middle of a block
     - The open block keeps the old map. The new one applies from the first block whose first beat
       leaves the ingress after the write.
   * - CHAIN_MUTE write while a block is open on that chain
     - The open block keeps the mute it started with up to its last beat. The new value applies from
       the next block, the first whose first beat the chain presents at a later edge than the write.
   * - SPATIAL_MAP and CHAIN_MUTE written close to the start of a block
     - The block's map is read in the cycle after the edge that accepts its first beat, and its mute
       LATENCY - 1 cycles later, so it can take the old map with the new mute. Chain m's mute applies
       whatever stream the map gives it.
   * - CHAIN_MUTE during power-down, off, power-up or a memory test
     - Muted chains stay zero on the pass-through path. None of these changes CHAIN_MUTE.
   * - rst_bb_n while chains are muted
     - Beats in flight are lost, and CHAIN_MUTE returns to 0. A host that keeps a chain muted must write
       CHAIN_MUTE again after the reset, and blocks that the chain presents before that write lands
       are not muted.
   * - compute command during a computation
     - Held, and started when the running set reaches set_ready. Further commands while one is held
       merge with it.
   * - compute command while a finished set waits for its swap
     - The new set starts, set_ready falls and the finished set is overwritten. No swap happens
       until the new set is complete.
   * - compute command during power-down, off or power-up
     - The set runs as usual, but its writes reach partitions that are in reset or off and are lost.
       It counts in the set count and leaves set_ready at 1, which no block can use, because every
       block takes the pass-through path until the reload set has been swapped in. The reload starts
       on the reload request once any running set has ended, and a command held together with it
       gives one reload set.
   * - STATUS_CLEAR and a drop or a dropped packet counted at the clear's edge
     - The clear comes first, so the counter reads 1, and a drop's flag is set. The clear's edge is
       given in Configuration registers.
   * - STATUS_CLEAR and a periodic STATUS copy at the clear's edge
     - The periodic copy shows the three cleared fields as they were before the clear. The clear's own
       copy is taken as soon as the tck side has taken the periodic one.
   * - pwr_sleep falls during power-down
     - In ROUTE and DRAIN the power-down is cancelled and the partitions stay in use. In ISOLATE,
       power-up follows from WAIT_ACK_LOW. Once pwr_off_req has risen, power-down completes
       (pwr_off_ack = 1 and pwr_good = 0) and power-up follows at once.
   * - pwr_sleep rises during power-up
     - In WAIT_ACK_LOW and WAIT_GOOD the sequencer returns to OFF_REQUEST. From PART_RESET on,
       power-up completes to ON and power-down then starts, unless the rail is lost first.
   * - rst_bb_n during OFF_REQUEST, before pwr_off_ack = 1
     - pwr_off_req falls with the reset, and the controller may still answer the request after the
       release. Its fall of pwr_good is taken as a loss of the rail at whatever point the sequencer
       has reached, as in the three rows below, so isolation is released only after a whole
       power-up that follows the answer. An answer that the sequencer sees before RELOAD costs no
       extra reload.
   * - pwr_good falls in ON, ROUTE or DRAIN
     - iso_n falls and bypass rises at the third rising edge of clk_bb after the fall, and a full
       power-up follows. Blocks inside the partitions, and the rest of a data block open at the
       ingress, come out on time with the data that the return registers last held, so they are
       lost. A memory test that is running is lost as for pwr_sleep during a memory test.
   * - pwr_good falls in PART_RESET or RELEASE
     - Power-up starts again from WAIT_ACK_LOW (OFF_REQUEST if pwr_sleep is 1) without releasing the
       partition reset. In RELEASE iso_n falls again at the next edge, and no block has taken the
       functional path.
   * - pwr_good falls in RELOAD
     - The reload set runs to its end with the partition reset asserted, and power-up then starts
       again. STATUS shows RELOAD until then, and the set counts in the set count. Power-up takes
       about 68,000 cycles in all.
   * - memory test requested while the sequencer is not in ON
     - The test waits until the sequencer is in ON again, after power-up, and then starts as usual.
   * - pwr_sleep during a memory test
     - The sequencer does not wait for the test, and the host must not let them meet. If they do,
       isolation clamps the partitions' done and fail to 0, the partitions' test is lost, and while the
       run bit stays 1 the reload of a power-up waits for the CSI store.
   * - memory test while traffic runs
     - Every block that starts takes the pass-through path with the identity map at one beat per
       cycle. Records sent during the test are lost, a running set waits for the CSI store and its
       coefficient writes during the test are ignored, so it ends incomplete. The contents of every
       SRAM are lost, and once the run bit is cleared data blocks are precoded with zeros until a new
       set has been swapped in.
   * - rst_bb_n in the middle of a feedback packet
     - The rest of the packet is accepted and discarded through fb_last. A word accepted at the first
       clk_fb edge of the reset is lost and counts as sent. If it carries fb_last, nothing more is
       discarded. If it is the header of a new packet, that packet is discarded through its fb_last.
   * - rst_fb_n in the middle of a feedback packet
     - The packet is dropped, with a word accepted at the first clk_fb edge of the reset, and is not
       counted unless the parser has already found it bad. The sender starts a new packet.
   * - rst_bb_n during a memory test
     - The test is aborted. If the run bit is still 1, the test starts again once the sequencer has
       completed power-up and is in ON.
   * - trst_n during a memory test
     - The run bit falls, with the same outcome as the host clearing it.
   * - STATUS capture while counters change
     - The captured fields are one snapshot, at most 256 clk_bb cycles plus four tck periods old while
       tck runs.
   * - rst_bb_n while a STATUS copy crosses to tck
     - The reset clears the held copy at once, so the tck image can take a mix of old values and
       zeros. A consistent copy follows within 256 clk_bb cycles of the reset's release.
   * - chain ready low while a beat is presented
     - The beat is dropped on that chain only, counted and flagged. Acceptance and latency do not
       change.
   * - streams skewed
     - Early beats wait in their holding registers with ready 0. The latency counts from the last
       stream's acceptance.
