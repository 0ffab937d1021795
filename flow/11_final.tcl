source flow/common.tcl
set start [clock milliseconds]
load_stage 10_fill {slow fast}

# parasitics
# the kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_scene_parasitics $build/final.spef {slow fast}

foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -format end -digits 1
  report_checks -path_delay min -scenes $scene -format end -digits 1
}
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_design_area

# final database, DEF and netlist
save_stage 11_final
write_def $build/final.def
# the netlist leaves out filler, decap and taps, which have no Liberty
write_verilog -remove_cells [concat $filler_masters $decap_masters $tap_master] $build/final.v

stage_time 11_final $start
