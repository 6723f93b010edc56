# Wire estimates of the top from a placed or clock-tree database, for flat timing before the top is routed

source flow/halimede_prc/setup.tcl
read_libraries
read_db $::env(LEVELS_TOP_DB)
read_partition_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

estimate_parasitics -placement -spef_file $::env(LEVELS_TOP_SPEF)
