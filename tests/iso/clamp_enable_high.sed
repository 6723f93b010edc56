# The out_valid clamp of u_part2 is left enabled while the others isolate.
/prc_clamp u_clamp_valid \(/,/\);/s/\(iso_n\)/(p == 2 ? 1'b1 : iso_n)/
