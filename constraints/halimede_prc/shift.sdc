# halimede_prc, scan shift at 100 MHz with the TAP at 50 MHz

set clk_bb_period 10000
set clk_fb_period 10000
set tck_period 20000
set scan_budget 4000

# Scan shift with test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] common.sdc]
