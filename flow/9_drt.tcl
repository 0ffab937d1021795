source flow/common.tcl
set start [clock milliseconds]
load_stage 8_grt {slow fast}
set_dont_use $dont_use
repair_scope_to_limits
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route -output_drc $build/9_drt.drc.rpt -droute_end_iter 64 -verbose 1
set violations [finish_detailed_route]
puts "router violations left: $violations"

# timing repair on the routed wires
# the top's paths into the next-hop SRAMs
# carry the hold buffers that the memories' 50 ps hold asks for, and
# missed setup by up to 96 ps after the route, where the global routes had
# shown less
repair_on_routed_wires $hold_margin $platform/rcx_patterns.rules
set violations [finish_detailed_route]
puts "router violations left after the repair: $violations"

# timing on the routed wires
extract_for_timing $platform/rcx_patterns.rules
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 9_drt
stage_time 9_drt $start
