# The partition's rows taken out, so its utilization has no core to count over
# input: part-def
# expect: utilization, partition
/^ROW /d
