# halimede_prc, bypass mode: partitions off and isolated, streams routed around them

set clk_bb_period 709
set clk_fb_period 2000
set tck_period 20000

# Scan ports carry nothing in bypass, so they get the half-period budget of a boundary.
set scan_budget 354.5

# Scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Reset synchronizer bypass
# Each synchronizer passes its pin through a kept AND cell with test_mode, so the case analysis above makes
# that cell's output constant and the pin reaches nothing but the synchronizer's two asynchronous pins, which
# keep their bound in the common constraints. No exception is needed.

# Isolation on. The sequencer's iso_n is a register inside the top, so its value is set where it arrives: on the
# enable pin of every clamp cell, which is the one place that every partition output passes.
set_case_analysis 0 [get_pins -hierarchical *u_clamp*/B]

source [file join [file dirname [info script]] common.sdc]

# Scan ports
# With scan_en at 0, scan_in reaches only the SI pins of scan flops, which only shift selects, and scan_out
# carries the last flop of a top segment, which holds no output data, so these paths are false in this mode and
# shift mode times them. The equivalence check of each netlist holds scan_en at 0 and leaves the scan ports out
# of the reference, which proves that neither port reaches any other output or register here.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
