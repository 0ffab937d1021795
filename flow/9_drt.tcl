source flow/common.tcl
set start [clock milliseconds]
load_stage 8_grt {slow fast}
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route -output_drc $build/9_drt.drc.rpt -droute_end_iter 64 -verbose 1
set violations [finish_route]
puts "router violations left: $violations"

# timing repair on the routed wires
# the top's paths into the next-hop SRAMs carry the hold buffers that the
# memories' 50 ps hold asks for, and missed setup by up to 96 ps after the
# route, where the global routes had shown less
if {$level eq "ilm_top"} {
  repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

  # scan enable slews
  # both modes hold scan_en constant, so no repair sees the slew on its
  # tree, and the routed tree broke the 320 ps limit at 83 SE pins. one more
  # round runs with the enable free, without hold repair, which would pad
  # the enable's paths
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_routed_timing -skip_hold -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

  # that round spends functional slack (-43 ps), which a last round with the
  # constraints as they are wins back
  read_constraints
  repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  set violations [finish_route]
  puts "router violations left after the repair: $violations"
}

# timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 9_drt
stage_time 9_drt $start
