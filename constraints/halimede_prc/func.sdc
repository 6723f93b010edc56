# halimede_prc, functional mode

set clk_bb_period 709
set clk_fb_period 2000
set tck_period 20000

# Scan ports carry nothing in functional operation, so they get the half-period budget of a boundary.
set scan_budget 354.5

# Scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Reset synchronizer bypass
# With test_mode at 0 the raw resets reach the logic only through their synchronizers' flops, but synthesis
# merges each bypass multiplexer into the reset logic behind it as an OR-AND gate with the consensus term
# (pin or stage2), whose pin input the case analysis cannot cut. Their paths to register data pins and to
# outputs are therefore false here. The synchronizers' asynchronous pins count among the data pins, so they
# are taken out of the list and keep their bound.
set reset_pins [all_registers -async_pins]
set data_pins [lmap pin [all_registers -data_pins] { if {$pin in $reset_pins} continue; set pin }]
set_false_path -from [get_ports {rst_bb_n rst_fb_n trst_n}] -to [concat $data_pins [all_outputs]]

source [file join [file dirname [info script]] common.sdc]

# Scan ports
# With scan_en at 0, scan_in reaches only the SI pins of scan flops, which only shift selects, and scan_out
# carries no functional data, so these paths are false in this mode and shift mode times them. The equivalence
# check of each netlist holds scan_en at 0 and leaves the scan ports out of the reference, which proves that
# neither port reaches any other output or register here.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
