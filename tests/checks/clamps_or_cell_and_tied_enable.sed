# Top netlist with two isolation faults
# expect: partition outputs each drive one clamp
# expect: clamp enables are u_power_seq iso_n
# Bit 5 of u_part1's out_data meets an OR2 instead of its AND2 clamp, and the out_valid clamp of u_part2 has its
# enable tied high.
s/^( *)AND2x2_ASAP7_75t_R( +\\u_gather\.part\[1\]\.data_bit\[5\]\.u_clamp\.u_and )/\1OR2x2_ASAP7_75t_R\2/
/\\u_gather\.part\[2\]\.u_clamp_valid\.u_and /,/\);/s/\.B\([^)]*\)/.B(1'b1)/
