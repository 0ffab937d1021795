source flow/common.tcl
set start [clock milliseconds]

read_physical
read_timing slow
read_verilog [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/1_synth.v"}]
link_design ilm_engine
read_constraints

# outline
# rows under 14 um beside a macro can go without taps, so each compare
# channel holds 14 um of rows inside the halos. the width is a multiple of
# the top's 12 um M7 supply period, so that all four placements meet the
# top's straps at the same points.
set utilization 0.54
set sram_width 16.720
set sram_height 84.000
set halo 2.0
set supply_period 12.0
set channel_min [expr {14.0 + 2 * $halo}]
set width [expr {ceil((8 * $sram_width + 4 * $channel_min) / $supply_period) * $supply_period}]
set channel [expr {$width / 4 - 2 * $sram_width}]

# scan flops replace the plain ones after the floorplan, so the area is
# counted with their scan twins to keep the placed utilization on target
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set height [expr {($cell_area + $macro_area) / $utilization / $width}]
set height [expr {ceil($height / $row_height) * $row_height}]
puts [format "outline %.2f x %.2f um, channel %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $channel $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# bucket SRAMs
# the macros' pins lie on one side edge, with the clock, enables and
# address at its north end. the row is flipped about x so that this end
# faces the logic strip, and the lower SRAM of a way is turned 180 degrees
# so that both pin edges face the way's channel. flipped, the pins sit
# 0.024 um off the M4 tracks unless the row stands half a pitch off the
# 0.048 um grid.
set sram_pattern {g_way\W*([0-3])\W.*u_(lower|upper)}
set sram_y [expr {floor(($height - $sram_height - 0.024) / 0.048) * 0.048 + 0.024}]
set placed 0
foreach inst [find_macros fakeram_256x128] {
  if {![regexp $sram_pattern [$inst getName] -> way half]} {
    error "no way found in SRAM instance [$inst getName]"
  }
  set second [expr {$half eq "upper"}]
  set x [expr {$way * ($width / 4) + $second * ($sram_width + $channel)}]
  set orientation [expr {$second ? "MX" : "R180"}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [microns $halo] [microns $halo] [microns $halo] [microns $halo]
  incr placed
}
if {$placed != 8} {
  error "expected 8 bucket SRAMs, found $placed"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# bottom row
# its VSS rail lies on the die edge under the signal pins, where the grid
# has no via down to it over about 75 um, and the input buffers that stood
# there drew their current along the rail (0.81% drop against the engine's
# share of 0.6%). the row is kept free of logic, and the fill stage lifts
# the blockage
set block [ord::get_db_block]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box yMin] < [microns $row_height]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set x 0
foreach span [lsort -integer -index 0 $taken] {
  lassign $span x0 x1
  if {$x0 > $x} {
    odb::dbBlockage_create $block $x 0 $x0 [microns $row_height]
  }
  set x [expr {max($x, $x1)}]
}
if {$x < [microns $width]} {
  odb::dbBlockage_create $block $x 0 [microns $width] [microns $row_height]
}

# pins
set west {req_valid req_ready req_slot req_labels req_bottom req_context
  tbl_valid tbl_write tbl_stash tbl_way tbl_bucket tbl_entry tbl_wdata}
set middle {scan_in scan_en test_mode rst_n core_clk ready scan_out}
set east {tbl_done res_valid res_read res_slot res_data}
set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
set listed [concat [port_pins $west] [port_pins $middle] [port_pins $east]]
if {[llength $listed] != $signal_pins} {
  error "pin lists name [llength $listed] of $signal_pins signal pins"
}
set centre [expr {$width / 2}]
place_edge_pins [port_pins $west] bottom 2.0 [expr {$centre - 8}] M5
place_edge_pins [port_pins $middle] bottom [expr {$centre - 5}] [expr {$centre + 5}] M5
place_edge_pins [port_pins $east] bottom [expr {$centre + 8}] [expr {$width - 2}] M5

save_stage 2_floorplan
stage_time 2_floorplan $start
