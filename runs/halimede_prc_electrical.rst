halimede_prc: electrical limits, port buffers and port budgets
==============================================================

The top's layout of the frozen RTL ("halimede_prc: routed from the frozen RTL") failed several sign-off items
that come from the layout flow rather than the design: the slew limit, the buffers at the ports, the port
skew of clk_bb and hold at the ports. The router's timer also had -13.0 ps on the chain 3 outputs after the
ECO stage. This record covers the flow changes for them. The first run took the same netlist as that layout
from placement to the final layout. The later runs took the RTL with the new stream ready, reset bypass and
MBIST compare ("halimede_prc: stream ready, reset bypass and MBIST compare after the top's sign-off") from
synthesis. The partition and its views are the signed-off ones throughout.

Slew limit
----------

Sign-off on the frozen RTL's layout reported::

    slew/func/SS: 151 pins over; worst _047859_/A1 1.29 ns (at most 0.32), _077103_/A1 1.29 ns (at most 0.32)

The worst pins hang on an inverter of test_mode that fans out to 12 gates across the spine, and most of the
others are SE pins on the scan_en tree. The constraints hold scan_en and test_mode at 0 by case analysis, and
every stage of the flow timed that mode alone. Repair leaves the nets of ports under case analysis as they
are, and every gate behind them is constant, so it never saw their slew. The clock stage then stretched the
scan_en tree that placement had built, because it copies a clock gate once per 40 um column of its flops and
hangs each copy's SE pin on the net of the original gate, up to 250 um away. Sign-off checks slew on these nets
whatever their value.

The flow now times scan_en as a free input in every stage, so that repair_design buffers its tree like any
other net. test_mode stays at 0 for timing, because with the new reset bypass gates a free test_mode would
let the raw resets reach the reset logic. Each repair_design call frees it while it runs, and estimates the
wires again first, since a constant net gets no wire estimate (the test_mode net read 39 ps without one and
665 ps with one). The last repair_design runs after the tree and keeps 20% of the slew limit and 10% of the
capacitance limit in hand, because no later stage repairs limits on the routed wires.

Port buffers
------------

::

    port_buffers: 28 ports meet logic with no buffer or pad between: scan_in[11], scan_in[12], scan_out[0],
    scan_out[10], scan_out[11] and 23 more

The flow put no cell on the ports of its own. Synthesis left the scan outputs on their clamps, the stream
ready outputs and valid inputs on AND gates and two scan inputs on lockup latches. The placement stage now
gives every port that switches a buffer of its own, once the scan segments are stitched and the scan ports
have their final loads. A port already joined to exactly one buffer or inverter keeps it, as most chain
outputs are (they leave through the inverter after their QN flop). On scan_out the buffer goes after the
clamp, so every partition output still drives its clamp and nothing else. Setup repair can take a port's
buffer out (it took six at one global route), so the routing and ECO stages put back any that is missing.

The clamp check passes on the synthesized netlist and on the routed one (412 clamps, 412 partition output
bits, one enable source).

Port budgets and port skew of clk_bb
------------------------------------

The port budgets count from the register nearest the mean clk_bb arrival, which the constraints pick when
they are read, and every stage read them before any wire was estimated. On the routed top the register they
picked sat 34 ps after the mean. Output hold against it looked short in every stage, so hold repair put six
buffers (215 ps) on chain3_data[69] over the four stages, and that is the setup miss::

    u_gather.chain[3].data_q[69]$_DFF_P_/QN  652.33
    _047831_/Y (INVx2)                        674.19
    hold11108 ... hold11109 (6 buffers)      897.43
    chain3_data[69] (out)                    936.72   slack -12.97

Each stage after the tree now reads the constraints again once its parasitics are in (placement estimates at
the clock stage, global routes at the routing stage and extraction at the ECO stage), so the reference is the
register at the mean, as sign-off picks it.

The port registers themselves were off the mean too::

    port_skew/func/SS/clk_bb: 0.044119 ns (at most 0.03545), u_ingress.stream[1].data_q[56]$_DFF_P_/CLK at
    0.5773, mean 0.5332; 396 of 805 port registers over

The tree builder balances all sinks of a leaf together, and the port banks sit at the ends of the spine
behind clock gates of their own, with deeper trees under them. After the tree, the clock stage now moves the
clock pin of each gate that drives port registers, or of the port register where there is no gate, to the
ungated clk_bb net within 80 um whose arrival makes up the offset. It does so in up to three passes and moves
at most three pins onto a net in a pass, since each one delays it. An early pin with no such net nearby gets
a BUFx2 ahead of it instead, which the egress banks' ungated flag registers needed on the new RTL (they stayed
29 ps early at the clock stage without it, and 36.9 ps early once routed, by sign-off's count). The port registers are found by
tracing the stream and chain ports (805 on the frozen RTL, 804 on the new one), so the step follows the RTL.

Late arrival at the slow corner against the mean of the top's registers, at the clock stage:

=====================================  ==================  ==================  ==================
Port registers                         First run           New RTL, run B      New RTL, run F
=====================================  ==================  ==================  ==================
Before the move                        -4 to +64 ps        -39 to +32 ps       -25 to +36 ps
After the move and repair              -9 to +12 ps        -29 to +12 ps       -9 to +17 ps
=====================================  ==================  ==================  ==================

Run B had no delay buffers yet.

Hold at the scan ports
----------------------

In the first run, hold in shift mode failed at four scan inputs::

    hold/shift/SS: -0.035622 ns (at least 0), scan_in[14] to u_passthrough.stage[11].chain[3].data_q[55]$_DFF_P_/SI;
    2 of 31791 endpoints miss

The functional constraints make every path from scan_in and to scan_out false, and sign-off times hold on
them in shift mode alone, so no stage had repaired them. The flow now times hold on these paths in its
functional session, as shift mode does on the same clock with a minimum delay of 0, while their setup stays
false. On run B shift-mode hold is +28.4 ps at SS and +4.7 ps at FF.

The RTL with the registered MBIST compare
-----------------------------------------

The first global route of the new RTL (run A) went 6,792 tracks over the adjusted capacity at the east end of
the control region and stopped at the routing stage's gate with -541.9 ps. The floorplan held every
``u_mbist`` register in that region, and the compare copy of the CSI read data added 512 of them. The copy
now stays out of the region and is placed by the SRAM pins. The routing stage's hold buffers then took the ZF
complex multiplier from -15.0 to -67.3 ps, so that stage repairs setup once more after hold.

The gate at global route (setup within 5% of the period, -35.45 ps) then passed in one run out of five:

===  ======================================================  =================  ==============
Run  Change                                                  Tracks over        Setup at gate
===  ======================================================  =================  ==============
A    none                                                    6,792              -541.9 ps
B    compare copy out of the region, setup after hold        3,747              +0.4 ps
C    B with delay buffers for early port registers           4,029              -55.0 ps
D    C, setup repaired after the incremental route instead   4,029              -70.2 ps
E    D with hold repaired to 0 ps, test_mode re-estimated    (not noted)        -113.6 ps
F    C with test_mode re-estimated (the committed flow)      (not noted)        -45.2 ps
===  ======================================================  =================  ==============

Every miss is inside the ZF engine (complex multiplier, Gram and eliminator paths), between the CSI SRAMs.
Repair brings it to within a few ps on the global routes, and the incremental route that places the hold
buffers (about 4,200 in each run, mostly on shift paths) takes it back out. Runs D and E were given up. Run B
is the last routed layout of the new RTL.

Results
-------

"Before" is the whole sign-off run on the frozen RTL's layout. The first run and run B were judged by
``signoff run --only slack,electrical,clocks``. Router figures are after the ECO stage.

=================================================  ==================  ==================  ==================
Figure                                             Before              First run           Run B
=================================================  ==================  ==================  ==================
Setup WNS, router, slow                            -13.0 ps            +9.7 ps             +3.5 ps
Hold WNS, router, fast                             +2.7 ps             +3.9 ps             +6.7 ps
Setup WNS, sign-off, func SS                       +9.5 ps             +15.2 ps            +6.4 ps
Hold WNS, sign-off, func FF                        -18.5 ps            +1.7 ps             +4.7 ps
Hold WNS, sign-off, shift, worst corner            -77.7 ps (SS)       -35.6 ps (SS)       +4.7 ps (FF)
Pins over the slew limit, SS                       151                 0                   20 [1]
Pins over the capacitance limit                    0                   0                   0
Ports without a buffer                             28                  0                   0
Port skew, clk_bb, SS / TT / FF (ps)               44.1 / 35.8 / pass  20.9 / 15.8 / 13.2  36.9 / 29.3 / 25.6
Clock pin slew, TT (limit 60 ps)                   72.3 ps             39.0 ps             75.8 ps [2]
Latest clk_bb register, both levels                629.2 ps            643.5 ps [3]        632.7 ps
Skew over both levels                              113.2 ps            133.8 ps [3]        146.8 ps
Router violations                                  0                   0                   0
=================================================  ==================  ==================  ==================

[1] All on the test_mode net (worst u_part0/test_mode 0.409 ns), which the re-estimate after run B repairs.

[2] Eight clock pins of the ZF eliminator's registers, at ``u_zf_engine.u_elim.select_a[0][0]`` and others.

[3] The router's extraction, with each partition's registers at its clock pin plus the insertion of its slow
view. The other two columns are flat timing of both levels (``make clock-skew``), which fails run B on the
skew limit of 120 ps.

Open
----

* The routing stage's gate on the new RTL, as above: the ZF engine between the SRAMs misses setup by 45 to
  114 ps at global route once the hold buffers are routed. It needs room or a change of structure there, not
  another repair step.
* Skew over both levels is over 120 ps on run B (146.8 ps). The earliest sinks are ``u_part1``'s registers
  (485.9 ps), whose clock pin the north-east leaf reaches 100 ps before ``u_part2``'s, and the latest are the
  pass-through line's registers (632.7 ps). The port register step moves only the port registers' clock pins
  and was seen to leave the first and last sinks as they were.
* The port skew of run B (36.9 ps at SS on two egress flag registers, against 35.45 ps) is what the delay
  buffers address, but no routed layout has them yet, since every later run stopped at the routing gate.
* Clock pin slew at the typical corner: 75.8 ps on eight ZF eliminator registers in run B (72.3 ps before),
  against 60 ps. The register trees under the engine's clock gates are built by the tree builder with the
  flow's buffer list and have not been looked at here.
* Not run on any of these layouts: the whole sign-off command, the checks across the levels other than the
  clock skew of run B, the scan shift simulation and the top's equivalence proof.
