source flow/common.tcl
set start [clock milliseconds]
load_stage 5_stitch
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# port buffers
# every port that switches gets a buffer of its own, so that the level above
# drives one known load and the port's wire ends at one cell
buffer_ports

# electrical repair with ideal clocks
# scan_en and test_mode are constant under case analysis in the functional
# constraints, and the repair would leave their nets unbuffered without
# -case_ports, though they switch in scan shift
estimate_parasitics -placement
repair_design -case_ports

# legal placement
set_placement_padding -global -left 1 -right 1
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

save_stage 6_dpl
stage_time 6_dpl $start
