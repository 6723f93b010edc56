# Every SRAM clock gate of the coefficient store enabled at all times, as in release 1.2's clocking
s/\.enable    \(sram_ce\[k\]\),/.enable    (1'b1),/
