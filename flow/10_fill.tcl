source flow/common.tcl
set start [clock milliseconds]
load_stage 9_drt

# filler cells
# the kit has no metal fill rules, so only the rows are filled. the decap
# went in before the routing stage's last detailed-route pass, and plain
# filler takes the gaps that it left, and the engine's bottom row, whose
# blockage is lifted here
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
