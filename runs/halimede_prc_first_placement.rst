halimede_prc: first placement
=============================

This is the first run of the top's floorplan, grid and placement scripts on a synthesized top. The top RTL was
taken from the working tree while its last units were still landing, and synthesized with the partition as a
black box (42,881 cells, 13,664 registers). The synthesis script bars the kit's asynchronous-reset flop, which the
reset synchronizers need, so this netlist was made with that flop allowed. The partition's abstract and timing
views were placeholders of the planned size (192.24 x 158.22 um, pins on the spine edge, 40 ps setup and 120 ps
clock-to-output at the slow corner), so every figure at the partition pins is an estimate. The scan budgets of
the shift mode were left out of the functional constraints for this run, for the reason given below.

Floorplan
---------

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die                             397.44 x 410.67 um (aspect 1.03)
Partitions                      192.24 x 158.22 um, u_part0/1 R0 north, u_part2/3 MX south
Spine                           92.07 um (341 rows), the only rows of the top
Channel                         10.37 um, wires only
CSI SRAMs                       u_csi_lo (MY) and u_csi_hi (R0), 40 um apart
Bumps                           64 at 50 um: VDD 8, VDD_PRC 24, VSS 32
==============================  ==============================================

Results
-------

================================  =====================
Figure                            Value
================================  =====================
Placed cells (taps included)      52,036
Cell area                         8,432 um2
Row utilization                   38.7%
Placer overflow                   0.095
Slow-corner WNS, TNS              -834.9 ps, -40,690 ps
Fast-corner hold (ideal clocks)   -9.3 ps
================================  =====================

Every path into and out of the partitions meets with at least 374 ps to spare, and the chain outputs with 173 ps.
The misses fall in a few groups::

    u_zf_engine (342 ends)      -304.9  u_elim.u_cmul.y2[13] -> u_elim.u_cmul.k2_high[34], 22 cells of logic
    rst_fb_n -> fb_ready        -834.9  bound of 709 ps on an asynchronous input against a 900 ps output delay
    stream3_ready               -100.9  u_power_seq.bypass -> stream3_ready, 200 um and logic after the register
    u_corner_turn (2 ends)       -94.4  rst_bb_n through the reset synchronizer's test bypass
    u_ingress (5 ends)           -49.4  stream0_first -> u_ingress.u_credit_gate.credit[3]
    u_mbist                      -22.4  CSI read data -> u_mbist.u_march.fail

The first is a multiplier stage in the ZF engine that is too deep for 709 ps, and the others are constraints or
logic between a far register and a port. None of them is a placement matter. Because the worst path is out of
reach, repair stops early (RSZ-9960), so the engine's count of misses is larger than its logic alone gives.

With the scan budgets of 4,000 ps on scan_in and scan_out in the functional mode, the port-to-partition scan
paths missed by 3.7 to 4.0 ns and repair gave up at once (engine at -404 ps). These budgets belong to the shift
mode only.

Early drop
----------

The drop analysis of the flow ran on this placement, with default activity, 6 mW for each CSI SRAM and an
assumed 100 mW for each partition, fed at the bumps. The tool reports each partition at a single point, so its
current is likely lumped there, and the VDD_PRC and VSS figures are then pessimistic. The first grid had M5 straps every 5.4 um and M7 straps every 10 um
in the spine. The drop was in the lower layers near the densest logic, so both pitches were halved; M6 stayed at
5.4 um for the buses that cross the SRAMs.

=========  ==================  ==================
Net        M5 5.4, M7 10 um    M5 2.7, M7 5 um
=========  ==================  ==================
VDD        3.41% (57 mW)       2.42%
VSS        3.39%               2.79%
VDD_PRC    2.71% (400 mW)      2.71%
=========  ==================  ==================

The specification gives the top 2.0%, so the grid is not done. The drop has to be measured again at the workload's
power, with the partitions' own power maps.

Not run
-------

Scan stitching of the top's chains through the partitions, the clock tree, routing and the early sign-off run.
