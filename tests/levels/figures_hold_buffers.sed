# Every buffer that setup repair added to the top renamed as a hold buffer, which puts the count over the limit
# input: top-final-def
# expect: hold buffers, top
s/^( *- )rebuffer([0-9]+) /\1holdrebuffer\2 /
