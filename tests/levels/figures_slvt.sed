# Every LVT and RVT cell of the partition swapped for its SLVT twin
# input: part-netlist
# expect: SLVT share, whole design
s/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /
