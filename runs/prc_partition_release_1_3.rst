Release 1.3: the partition rebuilt with its own clock plan and gated SRAM clocks, and the top on its views
==========================================================================================================

The cause record (``prc_partition_cause_1_3.rst``) read release 1.2's partition. This record keeps every
layout run of the partition that decided something, failed ones included, the top's trial on the new views,
and the sign-off run of the release. Each trial is a copy of the working tree at that step, built from the
partition's placement of release 1.2 (or from synthesis where the netlist changed) to its views, then timed and
powered by the sign-off command (``--only power,slack``, some with ``clocks``) on its own final layout. The
flow's slacks are the ECO stage's on its own extraction.

Trials of the partition
-----------------------

=====  ==========================================================  =========  ==========  =========  =======  ==========
Trial  What changed                                                Power, mW  Setup, ps   Hold, ps   Hold     Cell area,
                                                                   (sign-off) (sign-off)  (sign-off) buffers  um2
=====  ==========================================================  =========  ==========  =========  =======  ==========
1.2    release 1.2 (release 1.0's layout)                          65.04      +18.3       +4.3       1,056    5,481.0
p1     the top's plan: gate copies (12 flops of ICGx5 in 30 um),   (stopped)  -102 (flow) -145 (flow) 2,193    -
       BUFx4/BUFx8 tree with a BUFx12f root, SRAMs hung on their
       source registers' net, scan walked by leaf, hold where it
       misses
p2     p1 with the SRAMs left on the builder's tree                66.12      +19.2       +9.5       369      -
p3     p2, ports without a buffer open to hold repair, ECO          66.12      +22.1       +3.4       129      -
       margins 15 ps setup and 4 ps hold, a power recovery call
       at global routing
p4     p3 without the recovery call                                66.13      +22.1       +2.5       123      5,541.9
p5     gates one to an enable (no copies), sized back to ICGx5     64.58      +21.0       +2.7       169      5,415.7
p6     p5 with power priced in placement and repair                64.47      +21.1       +1.5       194      5,409.8
p7     copies again, 24 flops of ICGx3 in 40 um                    65.40      +23.5       +3.6       150      5,439.6
p8     p6 with synthesis priced for power (weight 1)               64.28      +21.1       +1.4       164      5,437.5
p9     p6 with synthesis priced for power (weight 3)               64.09      +27.4       +3.1       170      5,518.6
p10    p6 with each SRAM clock gated by its chip enable (RTL)      45.08      +19.2       -7.7       -        -
p11    p6 with the pins placed from release 1.2's floorplan        -          +16.5 (flow) +4.1 (flow) -       -
p12    p11 with the SRAM clock gates, port budgets read again      45.27      +20.0       +3.4       114      5,395.2
       at routing and at the ECO stage
p13    p12 with the clock script cleaned of the copy code          45.27      as p12      as p12     114      5,395.2
=====  ==========================================================  =========  ==========  =========  =======  ==========

Cell area here is the sum of the final DEF's standard cells without taps, fill and SRAMs, which is how sign-off's
cell_area_um2 counts (release 1.2: 5,481.0 both ways). A dash is a figure that was not measured.

What each step showed
---------------------

- p1. Hung after the tree on the last-level net that clocks most of their source registers, all six SRAMs took
  one net (``clknet_leaf_115_clk_bb``) whose wire ran along the SRAM row. They were clocked at 312 ps against
  the registers' 119 ps at the fast corner: 145 ps of hold short at their inputs, 2,145 hold buffers that did
  not close it, and 102 ps of setup short from their outputs to the March engine's compare. Stopped at the
  clock stage. The SRAMs stay on the builder's tree since.
- p2 to p4. The copies of the gates drew 1.54 mW in 510 gates (460 copies of ICGx5) against the 50 gates'
  0.25 mW, while the clock buffers fell only from 2.58 to 2.40 mW and the hold buffers from 0.15 to 0.01 mW:
  66.12 mW against 65.04. The clock pin of a copy toggles every cycle, enabled or not. Cell area rose by
  61 um2, 118 um2 of it in the gates. The ports without a buffer of their own (scan_in) had been held from
  hold repair with the rest (-30.9 ps at routing); p3 opened them. The power recovery call of the repair
  command ran its setup table and took every step back, at a margin of 22 ps and of 0 and 5 ps on a
  separate try, and was dropped.
- p5 and p6. Without copies, the BUFx4/BUFx8 tree took the clock buffers to 2.34 and 2.24 mW, and the hold
  buffers fell to 169 and 194, almost all delay cells. Pricing power in placement and repair took another
  0.11 mW. 64.47 mW was the best figure without a change of the netlist.
- p7. Larger clusters of smaller copies still drew more than no copies (65.40 mW).
- p8 and p9. Synthesis with a price on power gave 0.19 and 0.38 mW more, the second over the area goal, and
  both moved the pins, because the pin placer follows the netlist.
- The three attempts at the power goal without the SRAMs (copies, the tree and power in the prices,
  synthesis for power) ended 0.6 to 2.6 mW above 63.5 mW: the standard cells' clock network and logic could
  give about 4% of their 17.4 mW. The SRAMs' 22.73 mW of clock energy, charged whatever the chip enable,
  was the lever (cause record).
- p10. With each SRAM clock gated by its chip enable, power fell to 45.08 mW: the shadow bank's three macros
  draw 0.18 mW each and the active bank's 1.29 mW each, against 3.92 mW each before. The bench's fifteen runs
  passed. Hold failed at sign-off on the vector inputs (-7.7 ps, in_data[5] to u_input.vector_data[5]),
  where the flow read +4.1 ps: the route and ECO stages read the constraints, and with them the port budgets'
  reference register, before their own parasitics, and picked a register 11 ps earlier than sign-off did.
- p11. The pins placed by ``flow/prc_partition/pins.tcl`` gave release 1.2's floorplan DEF byte for byte on
  release 1.2's netlist, and the LEF's pins equal release 1.2's.
- p12. The constraints read again on the global routes and on the extracted wires closed the port hold
  (+3.4 ps at sign-off). 45.27 mW, +20.0 ps, 114 hold buffers, 5,395.2 um2, the LEF's pins equal 1.2's.
- p13. Taking the unused copy code out of the clock script gave p12's DEF byte for byte.

The top on the new views (trial t1)
-----------------------------------

The top was rebuilt by its flow of release 1.2 on p12's views. The partition's slow view gives its tree
178.0 to 220.6 ps (release 1.2: 157.0 to 193.1 ps), and the top's tree balanced its pins to it: the flow put
the registers of both levels at 561.4 to 607.4 ps late at the slow corner, 46.1 ps apart (release 1.2: 511.4
to 577.4 ps, 66.0 ps). The ECO stage ended at +18.5 ps of setup and +4.5 ps of hold (release 1.2: +17.8 and
+4.0 ps). Sign-off on that top (``--only levels,power,slack,clocks,electrical,goals``): electrical, slack and
power passed, each partition counted with the 45.27 mW of its own run.
