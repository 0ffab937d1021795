source flow/common.tcl
set start [clock milliseconds]
load_stage 7_cts {slow fast}
set_dont_use $dont_use
repair_scope_to_limits

# routing layers
# the 0.25 adjustment is the one that the band's height is sized against,
# and it leaves the detailed router room beside the M2 rails and the SRAM pins
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

global_route -congestion_report_file $build/8_grt.congestion.rpt -verbose

# antennas
# the kit's technology LEF states no antenna rules and has no diode cell, so
# the check is run to show that nothing is left to repair
set antenna_violations [check_antennas]
puts "antenna violations: $antenna_violations"


# timing repair on the global routes at both corners and in both modes
estimate_parasitics -global_routing
report_clock_latency -scenes slow
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin

# hold buffers on long wires can break the slew limit once the wires are
# routed, so slews keep a margin after the repair
repair_design_with_case_ports -slew_margin 15 -cap_margin 10

# nets behind scan_en and test_mode
# the timer passes by every net of a tree behind a port under case
# analysis, while sign-off holds those nets to the slew and capacitance
# limits too. -case_ports reaches only the port's own net, so the analysis
# is lifted for one more repair with the same margins. release 2.0's layout
# is kept as built, so this runs only where make sets REPAIR_CASE_TREES
if {[info exists ::env(REPAIR_CASE_TREES)]} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  repair_design -slew_margin 15 -cap_margin 10
  read_constraints
}

# routes again for the cells that the repair moved or added
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
join_regions
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/8_grt.congestion.rpt

estimate_parasitics -global_routing
report_clock_skew
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_design_area

save_stage 8_grt
stage_time 8_grt $start
