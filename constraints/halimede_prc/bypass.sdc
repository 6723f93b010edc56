# halimede_prc, bypass mode: partitions off and isolated, streams routed around them

set clk_bb_period 709
set clk_fb_period 2000
set tck_period 20000

# Scan ports carry nothing in bypass, so they get the half-period budget of a boundary.
set scan_budget 354.5

# Scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Isolation on. The sequencer's iso_n is a register inside the top, so its value is set where it arrives: on the
# enable pin of every clamp cell, which is the one place that every partition output passes.
set_case_analysis 0 [get_pins -hierarchical *u_clamp*/B]

source [file join [file dirname [info script]] common.sdc]
