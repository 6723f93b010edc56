# Routed top netlist with clock gate copies on the wrong enable
# The copies of the gate of chain 0 in the first pass-through stage have their enable tied high.
/\\u_passthrough\.stage\[1\]\.chain\[0\]\.u_gate\.u_icg_(column|cluster)[0-9]+ /,/\);/s/\.ENA\([^)]*\)/.ENA(1'b1)/
