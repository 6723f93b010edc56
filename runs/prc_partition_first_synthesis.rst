prc_partition: first synthesis
==============================

This run counted the partition's cells at LANES 10, so that the sizing parameter can be set from them. The RTL
was synthesized alone at the SS corner with the LVT, RVT and SLVT libraries, flops from LVT, and every register
kept under its RTL name.

=====================  ==========
Figure                 Value
=====================  ==========
Cells                  30,083
Registers              4,390
Clock gates            48
Standard-cell area     4,233 um2
SRAM area (6)          8,256 um2
SLVT share             3.5%
=====================  ==========

The count is about half of the planned 63,000 placed instances. The lanes and their operand fan-out hold most of
the logic, and scan, hold buffers and repair come on top at placement.

The first try priced the leakiest flavour at the default and gave 33% SLVT, over the limit of 28%. Pricing its
leakage at 0.3 of the area brought SLVT to 3.5% for 6% more cells, and that setting stays.

=====================  ===========  ===========
Setting                SLVT share   Cells
=====================  ===========  ===========
default price          32.8%        25,755
price 0.3              8.6%         27,244
=====================  ===========  ===========

Both were measured on a throw-away stand-in of the partition before the RTL arrived. The slack that synthesis
estimates (-60 ps, with wires by fan-out and ideal clocks) is not a layout figure. Its worst path runs from the
BIST done register to the bist_done port, where synthesis counts the whole clock tree against the output
budget.
