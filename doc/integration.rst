==============================
halimede-prc integration notes
==============================

halimede-prc is the MU-MIMO transmit precoder of the 802.11ay access-point baseband, a hard block of
357.70 x 386.91 um in ASAP7 for 1.41 GHz. It sits between the four FFT blocks and the four IFFT
blocks, and its four partitions form a switched domain that the chip's power controller turns off when
the access point runs single-user or idle. These notes list what the block needs from the chip and
what it hands over. The RTL is frozen at commit fb0e5e6, and sizes come from the current floorplan.
Timing and IR-drop figures are the specification's, and are estimates until the sign-off reports
replace them.


What the block needs
====================

Supplies and bumps
------------------

The block has three supplies at the same voltage: VDD (always on), VDD_PRC (switched, for the four
partitions) and VSS. The switch is in the chip's power controller, not in the block. M8 and M9 are
power only, and the block expects bumps at 50 um pitch over its whole outline, 7 columns at
x = 28.85 + 50i um and 8 rows at y = 18.455 + 50j um from the lower left corner, power and ground
alternating:

* over the partitions (rows 0 to 2 and 5 to 7), VDD_PRC and VSS,
* over the spine (rows 3 and 4), VDD and VSS.

The three power sites of the middle column (x = 178.85 um) over the channel between the partitions
have no bump. That gives VDD 7 bumps, VDD_PRC 18 and VSS 28. The IR-drop budget inside the block
assumes exactly these feed points.

Power controller
----------------

The controller drives pwr_sleep, pwr_good and pwr_off_ack and receives pwr_off_req, all asynchronous.
It must answer every pwr_off_req = 1 with pwr_off_ack = 1 and hold it until the request falls, lower
pwr_good before it starts to switch VDD_PRC off, and raise pwr_good only once the rail is within its
limits. The full handshake, with its timing, is in the interface specification, section Power
handshake. VDD_PRC must be on for every scan test and for MBIST.

Clocks and resets
-----------------

clk_bb (709 ps) comes from the baseband PLL to a pin on M7 at the south edge, at the southwest corner.
clk_fb (2.0 ns) and tck (20 ns) enter on the south edge and are asynchronous to clk_bb and to each
other. The resets rst_bb_n, rst_fb_n and trst_n are active low and may be asserted asynchronously. The
block synchronizes each of them, so a reset takes effect only while its own clock runs. After trst_n
rises, the TAP follows tms from the third rising edge of tck, and the first access starts there.

Streams and chains
------------------

The FFT blocks must present the four streams aligned: same block kind, same length, and beat n of
every stream in the same cycle, with _first and _last framing each block. Skew is tolerated but adds to
the latency. The IFFT blocks must hold chain ready at 1 whenever the block is operating, because the
chains cannot be stalled. A beat presented while ready is 0 is dropped and counted. Latency from
stream to chain is fixed at 13 cycles (LANES 12), and the TAP reports it. Each stream delivers 3 bins
per cycle in data blocks (4.23 Gbins/s).

Feedback and host software
--------------------------

The CSI store is not initialized at power-on. Before the precoders are used, the host must write all
256 CSI records and send a compute command. A clk_bb reset returns ALPHA, OUT_SHIFT and SPATIAL_MAP to
their reset values and reloads the precoders with those values, so a host that uses others must
rewrite them and send a compute command. MBIST leaves every SRAM at zero, so after MBIST the host
must again write all records and send a compute command. Until a data block has swapped that set in,
data blocks come out as zeros on every chain.

Test
----

The block has 16 scan chains (scan_in and scan_out, 16 bits each), with scan_en and test_mode as
unregistered inputs, shifted at 100 MHz. test_mode = 1 keeps isolation off, holds pwr_off_req at 0
and releases the partition reset. Memory BIST of all 26 SRAMs runs through the block's own IEEE 1149.1
TAP, which has a 4-bit instruction register, no boundary-scan register, and tdo that is 0 outside the
shift states (the chip adds any output enable). The IDCODE manufacturer field is 0 and is set at chip
integration. A memory test starts only while the sequencer is on (state 0 in STATUS), and a run bit
set earlier waits for power-up to complete. During the test the host keeps the streams idle, the
feedback port quiet and the engine idle, and makes no sleep request until the run bit is cleared,
because the block checks none of these.

UPF
---

The power intent is in ``upf/halimede_prc.upf``. It names two domains, PD_TOP (the top, on VDD) and
PD_PRC (``u_part0`` to ``u_part3``, on VDD_PRC), and one isolation strategy on the outputs of PD_PRC
with clamp value 0. The strategy relies on these names in the netlist:

* the isolation enable is the pin ``u_power_seq/iso_n``, active low, a register of the power
  sequencer ORed with test_mode,
* the isolation cells are the instances of the module ``prc_clamp`` (one AND2x2_ASAP7_75t_R each),
  placed in the top, which is all always-on area,
* each hardened partition has supply pins VDD and VSS, and its VDD pin is on VDD_PRC.

The kit has no isolation cells and no power switch, so nothing is inserted from the UPF. It describes
cells that are already in the netlist.


What the block hands over
=========================

The repository's Makefile builds every item below from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - content
   * - partition GDS
     - ``prc_partition``, hardened once and placed four times
   * - partition abstract
     - LEF with pins, obstructions and supply pins
   * - partition timing views
     - Liberty at the slow and fast corners, made from the routed partition
   * - top GDS
     - ``halimede_prc`` with the four partitions merged
   * - UPF
     - ``upf/halimede_prc.upf``
   * - netlists
     - routed netlists of the partition and the top, with scan stitched
   * - parasitics
     - SPEF of the partition and the top at both corners
   * - constraints
     - SDC of each level in the modes func, bypass and shift
   * - sign-off reports
     - the sign-off run of the partition and of the top, with the project's own checks (isolation,
       scan shift, floorplan and scan, IR drop with the domain off)
