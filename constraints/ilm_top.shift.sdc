# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the next-hop memories have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# shift mode
# the clock gates are held open for the whole test. scan_en is left free,
# because it switches in this mode, so its tree is timed at the shift clock
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {desc*_ready scan_out*}]
set_load 10 [get_ports {res*_valid res*_data* reg_ack reg_rdata*}]

# port budgets against the mean arrival of each clock at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# every port gets 40% of the shift period outside the block, on the clock
# of the registers behind it
set reg_scan_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata* scan_in[12]}]
set_input_delay {*}$reg_outside -max 4000 $reg_scan_inputs
set_input_delay {*}$reg_outside -min 0 $reg_scan_inputs
set reg_scan_outputs [get_ports {reg_ack reg_rdata* scan_out[12]}]
set_output_delay {*}$reg_outside -max 4000 $reg_scan_outputs
set_output_delay {*}$reg_outside -min 0 $reg_scan_outputs
set core_scan_inputs [get_ports {core_rst_n desc*_valid desc*_data* res*_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {desc*_ready res*_valid res*_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# each raw reset is asynchronous and enters only the two stages of its
# reset synchronizer, so it is bounded to one period of that clock and has
# no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# register crossing, reg_clk to core_clk
# the request level enters a two-flop synchronizer, and the held address
# and write data stay unchanged until the synchronized request has captured
# them two core_clk cycles later; one core_clk period bounds both, so the
# data settle before the request is seen
set request_crossing [get_cells {u_reg_core.u_request_sync.stage1* u_reg_core.access_*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_crossing
set_false_path -hold -from [get_clocks reg_clk] -to $request_crossing

# register crossing, core_clk to reg_clk
# the acknowledge and busy levels enter two-flop synchronizers, and the held
# read data stay unchanged until the synchronized acknowledge has captured
# them; the same bound of one core_clk period keeps the read data ahead of
# the acknowledge
set acknowledge_crossing [get_cells {u_reg_front.u_ack_sync.stage1* u_reg_front.u_busy_sync.stage1* u_reg_front.reg_rdata*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_crossing
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_crossing
