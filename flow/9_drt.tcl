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
repair_on_routed_wires $hold_margin $routed_setup_margin $platform/rcx_patterns.rules

# decap
# after the repair on routed wires, which still finds free sites for its
# buffers and larger cells, and before the last detailed-route pass, which
# routes round the decap's M1 (ILM lookup block plan, Spare cells and
# decap). every free site that can hold one gets one, largest first; the
# fill stage puts plain filler into the gaps left. decap placed after the
# last pass broke M1 spacing to the wires already there. the row filler
# needs a cell for every width of gap, so the plain filler cells join the
# call, of the gap's flavour as the decap, and are taken out again at once
filler_placement -prefix DECAP_ [concat $decap_masters $filler_masters]
set decaps 0
set decap_area 0.0
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $filler_masters [$master getName]] >= 0} {
    odb::dbInst_destroy $inst
  } elseif {[lsearch -exact $decap_masters [$master getName]] >= 0} {
    incr decaps
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  }
}
global_connect
puts [format "decap: %d cells, %.1f um2" $decaps $decap_area]

set violations [finish_detailed_route]
puts "router violations left after the repair and decap: $violations"

# timing on the routed wires
extract_for_timing $platform/rcx_patterns.rules
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 9_drt
stage_time 9_drt $start
