# prc_partition, functional mode

set clk_bb_period 709

# Scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] common.sdc]
