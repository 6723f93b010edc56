# Top DEF with chain 0 no longer entering its partition
# expect: partition chains in the top chain
# expect: scan chains
# expect: scan flops on exactly one chain
# The partition pin scan_in[0] of u_part0 loses its net, so scan_in[0] reaches no scan input.
s/ \( u_part0 scan_in\[0\] \)//
