# A die stretched to 300 x 450 um, and u_part1 moved far east of u_part0
# input: top-def
# expect: aspect ratio, die
# expect: channel, north pair
s/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \)/DIEAREA ( 0 0 ) ( 300000 450000 )/
s/^( *- u_part1 prc_partition \+ FIXED \( )[0-9]+ /\1250000 /
