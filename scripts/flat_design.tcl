# Both levels read flat: the top's netlist with the partition's routed netlist under u_part0 to u_part3

set vts {LVT RVT SLVT}
set macros {fakeram7_256x256 fakeram_256x128}
source flow/lib/design.tcl
set_thread_count 4

set corner $::env(LEVELS_CORNER)
set mode $::env(LEVELS_MODE)
set partitions {u_part0 u_part1 u_part2 u_part3}
puts "flat design: mode $mode, corner $corner"
set sources [list "top: $::env(LEVELS_TOP_SOURCE), wires $::env(LEVELS_TOP_PARASITICS) ($::env(LEVELS_TOP_SPEF))" \
  "partition: $::env(LEVELS_PART_SOURCE), wires extracted ($::env(LEVELS_PART_SPEF))"]
puts [join $sources \n]

read_libraries $corner
read_verilog $::env(LEVELS_PART_NETLIST)
read_verilog $::env(LEVELS_TOP_NETLIST)
link_design -hier halimede_prc

# Parasitics
# The partition's file is read once for each copy, under its instance. The hierarchy is kept, so a boundary net
# has its top part from the top's file and its inner part from the partition's.
read_spef $::env(LEVELS_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(LEVELS_PART_SPEF)
}

# Constraints of the top's mode
# The top's SDC derates only the CSI SRAMs, so the partition SRAMs get the same double derate here, as in the
# partition's own constraints. Its port budgets count from the mean clock arrival, which is taken here over the
# registers of both levels and not over the top's alone as in the top's own sign-off.
set ::clock_tree_built 1
read_sdc constraints/halimede_prc/$mode.sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]
