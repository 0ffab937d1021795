source flow/common.tcl
source flow/eco_spares.tcl

# the new path's delay at SS before the ECO stage is written: release 2.0's
# final engine with the spares connected as the change description says,
# every net estimated from the placement, nothing saved
set ::clock_tree_built 1
set shift_sdc_file ""
read_physical
read_timing slow
read_db $build/11_final.odb
read_constraints
estimate_parasitics -placement
report_worst_slack -max
set registers [get_cells {u_issue.issue_context[*]$_DFF_P_}]
report_checks -path_delay max -to [get_pins -of_objects $registers -filter "name == D"] -format end -digits 1

set changes [apply_spare_changes $::env(SPARE_CHANGES)]
puts "changed nets: [dict size $changes]"
estimate_parasitics -placement
report_worst_slack -max
report_checks -path_delay max -to [get_pins -of_objects $registers -filter "name == D"] -format end -digits 1
report_checks -path_delay max -to [get_pins -of_objects $registers -filter "name == D"] -format full_clock_expanded -fields {cap slew fanout} -digits 1
# arrival of each used spare's output
foreach net_name [lsort [dict keys $changes]] {
  if {[string match eco_* $net_name]} {
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] {
      puts [format "arrival %s %s %.1f" $net_name [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}
foreach pin [get_pins -of_objects $registers -filter "name == D"] {
  set path [find_timing_paths -to $pin -path_delay max]
  puts [format "endpoint %s slack %.1f" [get_full_name $pin] [get_property $path slack]]
}
report_checks -path_delay min -to [get_pins -of_objects $registers -filter "name == D"] -format end -digits 1
