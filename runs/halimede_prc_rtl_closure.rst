halimede_prc: stream ready, reset bypass and MBIST compare after the top's sign-off
===================================================================================

The top's sign-off run on the layout of the frozen RTL (fb0e5e6) left two failures that the RTL causes, and the
mode constraints still held a false path on the reset pins that a better structure removes. The top's
RTL changed for all three and the partition did not. Its synthesized netlist, rebuilt from the same sources, is
byte for byte the one that was signed off.

Stream ready
------------

::

    fail port_skew/func/SS/clk_bb: 0.044637 ns (at most 0.03545),
    u_rst_bb_sync.stage2$_DFF_PN0_/CLK at 0.5714, mean 0.5268; 1 of 805 port registers over

Stream ready was ``ready_q & rst_n`` in the ingress, so the clk_bb reset synchronizer's second stage drove the
four stream ready pins through a gate and counted as a port register. Each ready pin is now the ready register's
output alone. The synchronized reset clears that register in its D logic, so ready falls at the first clk_bb edge
after rst_bb_n falls rather than at once. To keep the rule that no port accepts a transfer while the logic behind
it is in reset, the rest of the ingress takes the reset through a copy register one edge later, so a beat that
ready admits at that first edge is taken by running logic and is then lost with the beats in flight. On release
ready rises at the same edge as before, and the first beat is still accepted at the fourth edge after rst_bb_n
rises.

The testbench's stream driver follows the new timing. A handshake at the first edge of a reset is a lost beat,
and from the second edge on every stream ready must be 0, which checks more than before (it used to look only at
handshakes). With the ready register's reset removed, +test=reset_bb fails on that check.

Reset synchronizer bypass
-------------------------

The bypass was ``test_mode ? rst_async_n : stage2``. Synthesis merged it into the reset logic behind it, and the
functional and bypass constraints carried::

    set_false_path -from [get_ports {rst_bb_n rst_fb_n trst_n}] -to [concat $data_pins [all_outputs]]

The pin now passes an instantiated AND2x2_ASAP7_75t_R with test_mode, which synthesis keeps as it keeps the
clamp cells (an instantiated cell that an output depends on stays as placed). The five synchronizers give five
such cells in the netlist. The false path was dropped from both modes and the synthesized top was timed in OpenSTA
with each mode's constraints, listing every path from the three pins:

============================================  =====  ==========================  ======================
run                                           paths  to synchronizer stages      elsewhere
============================================  =====  ==========================  ======================
func.sdc                                      15     10                          5 (the AND cells' A pins)
bypass.sdc                                    15     10                          5 (the AND cells' A pins)
func.sdc with the test_mode case removed      917    66                          851 (data pins, tdo)
============================================  =====  ==========================  ======================

The paths that end at an AND cell's A pin stop there because its output is a constant, and they meet the common
709 ps bound with 700.8 ps to spare. No data pin or output is reached. The last row is the same run on a bad
input, and it shows that the listing does find such paths. Shift mode keeps its treatment, since there the pins
are meant to reach the reset logic and the shift period bounds them.

The first mutant run on these changes caught 25 of 30 (the bar is 26) and left this survivor among five::

    survivor 23 (all): rtl/common/prc_reset_sync.sv:30: u_tap.u_reset_sync.rst_async_n
    stuck at 1 at pin A of u_tap.u_reset_sync.u_bypass

No run pulsed a reset pin with test_mode at 1, so the bypass path was never used. The tap run now selects
STATUS, raises test_mode, pulses trst_n with TMS held at 0 and expects IDCODE. With the AND cell's pin input tied
to 1 the run fails (IDCODE 000000dc). The other four survivors (gram pipeline, bank control, power sequencer
count and STATUS image bits) are in logic that this change does not touch.

MBIST compare
-------------

::

    fail setup/func/SS: -0.016288 ns (at least 0),
    u_csi_store.u_csi_lo.u_macro/rd_out[202] to u_mbist.u_march.fail$_SDFFE_PP0P_/D; 16 of 30553 endpoints miss

The CSI SRAM's read data went through the all-0 and all-1 reduction into the fail flop in one cycle. The MBIST
control now registers the 512 read data bits behind a clock gate that runs only while bist_start is 1, and
instantiates its March C- engine (the partition's module, not changed) with a read latency of two. +test=tap
still finds no group done after 2,330 cycles and every group done, none failed, after 2,830.

Figures
-------

Synthesis of the top (func.sdc, slow corner, ideal clocks and fan-out wires, before any repair), and timing of
the changed paths in OpenSTA on those netlists:

==============================================  ==================  ==================
figure                                          fb0e5e6             this change
==============================================  ==================  ==================
cells                                           45,783              46,651
registers                                       15,066              15,581
cell area (um2)                                 67,827.9            67,985.1
synthesis WNS, TNS (ps)                         -115.5, -24,938     -121.8, -10,225
stream0_ready, arrival and slack (ps)           188.6, +199.4       87.2, +300.8
rst_bb_n to stream0_ready, without false path   130.0 (a path)      no path
into u_march.fail D, arrival and slack (ps)     620.2, +58.7        461.6, +217.9
CSI rd_out to its compare register (ps)         (none)              239.8, +432.6
bench runs, total simulator wall time           about 30 to 39 s    34.8 s, 42.0 s
coverage, lines and branches                    98.5%, 97.5%        98.56%, 97.48%
mutants caught, all and control                 27/30, 19/20        26/30, 19/20
==============================================  ==================  ==================

The second wall time is from the run with the new TAP test, taken with a load average of 24 on 15 cores. The
simulated time of the ten runs is the same within 1 us (tap from 70 to 71 us), so the rise comes from the load.
Both sign-off runs were ``--only design,bench,mutants,coverage``. The first passed design, bench and coverage and
failed mutants at 25 of 30. The second, after the TAP test, passed all four checks (26 of 30 at a bar of 26, 19
of 20 in control logic). Its survivors are survivor 9 (gram pipeline address), 10 (bank control done pipe), 19
(power sequencer reset count), 30 (STATUS image bit 27) and 92 (control, power sequencer part_rst_n_q), all in
logic that this change does not touch. The two coverage misses that this change could have touched are the
March engine's fail branch and the MBIST control's fail-pair branch, which no run reaches because the
testbench plants no memory fault.

The worst synthesis paths are in the ZF engine in both netlists, which this change does not touch. The 868 new
cells are the 512 compare registers with their clock gate, the ingress's reset copy, one more stage of the
engine's check pipeline and the AND cells.

What was not run
----------------

* No layout was built, so port_skew and setup at the slow corner are not yet measured on the new RTL. The
  figures above are from the synthesized netlist with ideal clocks.
* Gate-level simulation and equivalence were not run on the new netlist.
* The ready pins are the register's QN through an inverter, as at every other port register, because the
  synthesis script keeps the only Q-output flop (DFFHQx4) out for want of a scan twin.
* The layout scripts put dont_touch on the clamp cells but not yet on the new AND cells. Repair may still resize
  them without harm, and the case analysis holds as long as the cell stays an AND of the pin and test_mode.
* The testbench plants no memory fault, so no run shows a CSI SRAM fault reported through the new register
  stage. Every run does check that no group fails and that the CSI group finishes inside its window.
* The partition's synthesis inputs include every file under rtl/common, so ``make`` rebuilds the partition from
  synthesis on, to the same netlist. Its sign-off bench is the top's testbench, so its bench, coverage and mutant
  figures need a new run on this RTL.
