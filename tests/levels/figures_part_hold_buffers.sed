# Every buffer that repair added to the partition renamed as a hold buffer, which puts the count over the limit
# input: part-def
# expect: hold buffers, partition
s/^( *- )(rebuffer|fanout)([0-9]+) /\1hold\2\3 /
