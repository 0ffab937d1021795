# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# shift mode
# the clock gates are held open for the whole test. scan_en is left free,
# because it switches in this mode, so its tree is timed at the shift clock
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean arrival of core_clk at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# every port gets 40% of the shift period outside the engine
set data_inputs [get_ports {rst_n req_valid req_slot* req_labels* req_bottom* req_context* tbl_valid tbl_write tbl_stash tbl_way* tbl_bucket* tbl_entry* tbl_wdata* scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max 4000 $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max 4000 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
