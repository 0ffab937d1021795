source flow/common.tcl
set start [clock milliseconds]
load_stage 9_drt

# filler cells
# the kit has no metal fill rules, so only the rows are filled. decap cells
# are left out because, placed after routing, their M1 can break spacing to
# the wires already there.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $filler_masters
global_connect
check_placement -verbose

report_route_violations $build/10_fill.drc.rpt

save_stage 10_fill
stage_time 10_fill $start
