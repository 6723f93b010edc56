# prc_partition constraints shared by every mode (ps, fF)

# clk_bb
create_clock -name clk_bb -period $clk_bb_period [get_ports clk_bb]
set_clock_uncertainty -setup 21 [get_clocks clk_bb]
set_clock_uncertainty -hold 8 [get_clocks clk_bb]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
# The timing models for the top are written without the drivers, because the top drives these pins itself and
# a model would count the driver's delay into every arc.
set data_inputs [get_ports {rst_n in_* coef_* bist_start scan_in*}]
set data_outputs [get_ports {out_* bist_done bist_fail scan_out*}]
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_bb scan_en test_mode}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
set_load 10 $data_outputs

# Port budgets on clk_bb
# Both sides of the boundary register, so each side gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_bb]
set port_budget [expr {$clk_bb_period / 2.0}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
