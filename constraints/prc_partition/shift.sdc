# prc_partition, scan shift at 100 MHz

set clk_bb_period 10000

# Scan shift with test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] common.sdc]
