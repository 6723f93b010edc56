# halimede_prc constraints shared by every mode (ps, fF)

# Clocks
create_clock -name clk_bb -period $clk_bb_period [get_ports clk_bb]
create_clock -name clk_fb -period $clk_fb_period [get_ports clk_fb]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The CSI SRAM views are typical only, so their own delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Streams (west) and chains (east) on clk_bb
set stream_inputs [get_ports {stream*_data* stream*_valid stream*_first stream*_last stream*_kind*}]
set chain_outputs [get_ports {chain*_data* chain*_valid chain*_first chain*_last chain*_kind*}]
set bb [at_mean_arrival clk_bb]
set_input_delay {*}$bb -max 300 $stream_inputs
set_input_delay {*}$bb -min 0 $stream_inputs
set_output_delay {*}$bb -max 300 [get_ports stream*_ready]
set_output_delay {*}$bb -min 0 [get_ports stream*_ready]
set_output_delay {*}$bb -max 320 $chain_outputs
set_output_delay {*}$bb -min 0 $chain_outputs
set_input_delay {*}$bb -max 320 [get_ports chain*_ready]
set_input_delay {*}$bb -min 0 [get_ports chain*_ready]

# Feedback (south) on clk_fb
set fb [at_mean_arrival clk_fb]
set_input_delay {*}$fb -max 900 [get_ports {fb_data* fb_valid fb_last}]
set_input_delay {*}$fb -min 0 [get_ports {fb_data* fb_valid fb_last}]
set_output_delay {*}$fb -max 900 [get_ports fb_ready]
set_output_delay {*}$fb -min 0 [get_ports fb_ready]

# TAP (south) on tck
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -max 9000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 9000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# Scan chains on clk_bb
set_input_delay {*}$bb -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$bb -min 0 [get_ports scan_in*]
set_output_delay {*}$bb -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$bb -min 0 [get_ports scan_out*]

# Asynchronous inputs
# Resets and the power handshake enter through synchronizers, so only the wire to the first stage is bounded,
# at one clk_bb period of the mode, and hold is not checked on these paths. In shift mode the synchronizers'
# bypass takes the raw resets into the reset logic, and the shift clock's period bounds those paths too.
# trst_n also clears the TAP's run bit through its asynchronous reset, and the path from the pin through that
# clear to u_mbist.u_run_sync on clk_bb takes the same bound where timing follows clear arcs.
set async_inputs [get_ports {rst_bb_n rst_fb_n trst_n pwr_sleep pwr_good pwr_off_ack}]
set_max_delay -ignore_clock_latency -from $async_inputs $clk_bb_period
set_false_path -hold -from $async_inputs

# pwr_off_req is a clk_bb register read by the power controller on its own clock: its wire is bounded alike.
set_max_delay -ignore_clock_latency -to [get_ports pwr_off_req] 709
set_false_path -hold -to [get_ports pwr_off_req]

# Feedback FIFO between clk_fb and clk_bb
# Gray pointers and the reset handshake pass through two-stage synchronizers and the words are read only behind
# a synchronized pointer, so each crossing path is bounded at one clk_bb period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fb] -to [get_clocks clk_bb] 709
set_max_delay -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_fb] 709
set_false_path -hold -from [get_clocks clk_fb] -to [get_clocks clk_bb]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_fb]

# Status snapshot and MBIST requests between clk_bb and tck
# Multi-bit values cross as held data with a synchronized toggle, so their paths are bounded at one clk_bb
# period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks tck] 709
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_bb] 709
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_bb]
