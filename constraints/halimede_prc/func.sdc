# halimede_prc, functional mode

set clk_bb_period 709
set clk_fb_period 2000
set tck_period 20000

# Scan ports carry nothing in functional operation, so they get the half-period budget of a boundary.
set scan_budget 354.5

# Scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Reset synchronizer bypass
# Each synchronizer passes its pin through a kept AND cell with test_mode, so the case analysis above makes
# that cell's output constant and the pin reaches nothing but the synchronizer's two asynchronous pins, which
# keep their bound in the common constraints. No exception is needed.

source [file join [file dirname [info script]] common.sdc]

# Scan ports
# With scan_en at 0, scan_in reaches only the SI pins of scan flops, which only shift selects, and scan_out
# carries no functional data, so these paths are false in this mode and shift mode times them. The equivalence
# check of each netlist holds scan_en at 0 and leaves the scan ports out of the reference, which proves that
# neither port reaches any other output or register here.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
