# Partition DEF with two floorplan faults
# expect: pin sides
# expect: SRAM pair, slice 1
# out_valid goes to the north edge of the 158.22 um outline, and slice 1 of bank 1 is mirrored like its partner.
/^ *- out_valid \+ NET /,/;$/s/\+ (PLACED|FIXED) \( ([0-9]+) [0-9]+ \)/+ \1 ( \2 158178 )/
s/^( *- u_store\.u_sram_b1_s1\.u_macro fakeram_256x128 \+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)) N ;/\1 FN ;/
