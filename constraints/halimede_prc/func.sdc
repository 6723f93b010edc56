# halimede_prc, functional mode

set clk_bb_period 709
set clk_fb_period 2000
set tck_period 20000

# Scan ports carry nothing in functional operation, so they get the half-period budget of a boundary.
set scan_budget 354.5

# Scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] common.sdc]
