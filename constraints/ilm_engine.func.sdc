# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the bucket memories have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# functional mode
# scan shift and the test bypass of the clock gates are off in normal operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean arrival of core_clk at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# requests and table accesses from the top's west column and band
set request_inputs [get_ports {rst_n req_valid req_slot* req_labels* req_bottom* req_context* tbl_valid tbl_write tbl_stash tbl_way* tbl_bucket* tbl_entry* tbl_wdata*}]
set_input_delay {*}$core_outside -max 400 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs

# results, ready and table completion to the top's east column and band
set result_outputs [get_ports {ready req_ready tbl_done res_*}]
set_output_delay {*}$core_outside -max 450 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# scan ports
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max 378 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 378 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
