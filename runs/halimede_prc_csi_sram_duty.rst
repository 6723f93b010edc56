halimede_prc: chip-enable duty of the CSI SRAMs and what gating their clocks would save
========================================================================================

The CSI store at the top holds two fakeram7_256x256 macros, ``u_csi_store.u_csi_lo`` and
``u_csi_store.u_csi_hi``, each with half of every 512-bit channel record. Both take one chip enable
(``ce = wr_valid || rd_req``, or the memory test's enable while it runs) and one write enable. Their clocks
come from clk_bb through a BUFx8 each (``sram_clock_buffer0`` and ``1``, added at the ECO stage) with no
gate, so they see every edge. Release 1.3 gated the partition's SRAM clocks by their chip enables, but the
top's RTL stayed as it was. Release 1.4 does not change it either: git shows no difference under ``rtl/``
between v1.3 and release 1.4 (b8683db). We measured how often the two macros are enabled in the power
workload and worked out what a gate on each clock would save. No RTL was changed and no layout was built.

Duty of the enables
-------------------

The figures come from the ``make signoff`` run of release 1.3 at 2e0f98d, top level. Sign-off's power check
runs the bench's workload (``+test=workload``, seed 1) on the final netlist with clk_bb at 0.71 ns, and
annotates every pin with its toggle density and the fraction of time it is high. The run lasts
61,593.117 ns (86,750 clk_bb cycles) and the power figure is averaged over all of it. The ce_in, we_in and
clk pins of both macros are in that activity, so we read them there and did not run the simulator. Lines
from the activity (toggles per second, fraction high)::

    u_csi_store.u_csi_hi.u_macro.ce_in   2.49379e+07  0.00885294
    u_csi_store.u_csi_hi.u_macro.we_in   8.31262e+06  0.00295098
    u_csi_store.u_csi_hi.u_macro.clk     2.81689e+09  0.499999
    u_csi_store.u_csi_lo.u_macro.ce_in   2.49379e+07  0.00885294
    u_csi_store.u_csi_lo.u_macro.we_in   8.31262e+06  0.00295098
    u_csi_store.u_csi_lo.u_macro.clk     2.81689e+09  0.499999

The enables are driven from clk_bb registers and the simulation has no cell delays, so the fraction high is
the fraction of cycles in which the enable is asserted. Each enable rises as many times as it has cycles
high, so every assertion lasts exactly one cycle.

==================  ================  ================  ======================  ==========
Macro               ce_in asserted    we_in asserted    ce_in without we_in     Duty
==================  ================  ================  ======================  ==========
u_csi_lo            768 cycles        256 cycles        512 cycles              0.885%
u_csi_hi            768 cycles        256 cycles        512 cycles              0.885%
==================  ================  ================  ======================  ==========

The two macros share their enables in the RTL, and the netlist's buffered copies give the same figures.

Power now and with the clocks gated
-----------------------------------

The macro's Liberty view charges 1.345 pJ on each rising and each falling edge of clk, flat in slew and with no
``when`` condition, so a cycle costs 2.69 pJ whether ce_in is high or low. Its inputs cost 0.013 pJ a toggle
and its leakage is 128.9 uW. At 0.71 ns the clock pin alone draws 3.789 mW. Sign-off's per-instance report of
the same run gives each macro 3.789 mW internal, 0.129 mW leakage and 0.005 to 0.006 mW switching
(3.924 mW for u_csi_hi, 3.923 mW for u_csi_lo). The power check adds the specification's 6.0 mW for each
CSI SRAM on top of that.

With a gate whose enable is ce_in, a macro gets its two edges only in the 768 enabled cycles, 0.885% of its
present clock energy. We took the gate as ``prc_clock_gate`` builds it (ICGx1_ASAP7_75t_R, as the partition's
SRAM gates came out apart from one ICGx2) and placed it ahead of the present BUFx8. The gate's and the
buffer's power come from OpenSTA's power calculation on a netlist of gate, BUFx8 and macro, with the kit's TT
Liberty and the workload's densities (clock 2.817e9 per second, enable 2.494e7 per second high 0.885% of the
time, gated clock 2.494e7 per second). The gate draws 0.57 uW, almost all of it at its clock pin on every edge,
and the ICGx1_ASAP7_75t_L draws the same to 0.01 uW. The same calculation on the present path gave 3.789 mW for
the macro and 22.7 uW for the buffer, against sign-off's 3.789 mW and 22.8 uW.

For both macros together, at TT and clk_bb 0.71 ns:

=======================================  =========  =========  =========
Item                                     Now, mW    Gated, mW  Saving, mW
=======================================  =========  =========  =========
Macro clock pins (2.69 pJ a cycle)       7.577      0.067      7.510
Macro clock buffers (2 BUFx8)            0.046      0.000      0.045
Clock gates (2 ICGx1)                    none       0.001      -0.001
Total                                    7.623      0.069      7.554
=======================================  =========  =========  =========

The saving is 7.55 mW, 3.2% of the whole design's 239.58 mW at 2e0f98d and 12.9% of the 58.5 mW that the
top counts apart from its four partitions. The whole design would read about 232.0 mW. The macros' leakage
(0.26 mW) and the specification's 12.0 mW for the two CSI SRAMs stay as they are.

Limits and what was not checked
-------------------------------

- The SRAM views are typical only and their energies are flat placeholders, so every figure here is an
  estimate.
- The duty is that of one seed of the peak workload, from a simulation without cell delays, over the whole
  run that the power check averages. Other traffic, such as repeated CSI rewrites or a memory test, gives
  another duty.
- The figures are at the workload's 0.71 ns. At the sign-off period of 0.709 ns the clock figures would be
  0.14% higher.
- The change of load on the clock tree's leaf nets (an ICGx1 clock pin in place of a BUFx8 input) was not
  counted, nor was the gate's test input, which was taken as tied low.
- Nothing was built or run with a gate. Timing was not checked, although the gate adds its delay ahead of
  each macro's clock and so moves setup and hold at the macro's pins. Equivalence, the bench, the memory test
  and scan with the gates were not run, and neither was sign-off's power check on a gated design.
- With the clock gated, rd_out can change only on an enabled edge. The project's model of the macro already
  keeps rd_out while ce_in is low, so the bench should see no difference, but the kit's behavioural model
  drives rd_out unknown after an edge with ce_in low. No simulation with a gate was run to confirm this.
