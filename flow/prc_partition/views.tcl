# prc_partition views for the top: the abstract, and a timing model for the corner VIEW_CORNER
# Each corner is written in a session of its own, because a model written with both corners loaded takes the
# slow clock-to-output at the fast corner too.

source flow/prc_partition/setup.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $results/eco.odb
apply_settings
apply_layers
set ::clock_tree_built 1
set ::writing_views 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

file mkdir $results/views
write_timing_model -corner $corner -library_name prc_partition_$corner $results/views/prc_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/prc_partition.lef
}
