source flow/common.tcl
set start [clock milliseconds]
load_stage 4_scan
set_dont_use $dont_use

# routing layers
# the band's height is sized against this 0.25 adjustment
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# target density
# macros take most of the core and leave the rows sparse, so the target is
# the rows' own fill plus a margin, which keeps cells near their SRAM pins
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set density [expr {min(0.85, $cell_area / $row_area + 0.25)}]
puts [format "rows %.0f%% full, target density %.2f" [expr {100 * $cell_area / $row_area}] $density]

global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_gpl
stage_time 5_gpl $start
