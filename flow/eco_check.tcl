source flow/common.tcl
set start [clock milliseconds]

# check of a spliced design
# the whole design is read back with its wiring as regular wiring, checked
# for opens and dead ends and for the router's rules, and nothing is routed
read_physical
read_def $build/eco_spliced.def
set faults [check_wiring -verbose]
puts "wiring faults: $faults"
report_route_violations $build/eco_check.drc.rpt
set report [open $build/eco_check.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$faults != 0 || $violations != 0} {
  error "the spliced wiring has $faults wiring faults and $violations router violations"
}
stage_time eco_check $start
