# prc_partition, bypass mode: powered and isolated while the top reloads the coefficients

set clk_bb_period 709

# Scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The top routes every beat around the partitions while they are isolated, so no vector arrives.
set_case_analysis 0 [get_ports in_valid]

source [file join [file dirname [info script]] common.sdc]
