# Routed top netlist with one arithmetic fault
# Bit 20 of the first product of the engine's complex multiplier has its data pin tied low.
/\\u_zf_engine\.u_elim\.u_cmul\.k1\[20\]\$_DFF_P_ /,/\);/s/\.D\([^)]*\)/.D(1'b0)/
