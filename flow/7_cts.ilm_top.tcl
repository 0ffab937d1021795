# placement regions go before the tree
# legalization keeps every cell outside a region's group out of its boxes,
# so the tree's buffers could stand only outside the regions, far from the
# registers they drive. that gave leaf slews of 500 ps and 480 ps of skew.
# the regions have done their work by now and the cells stay where they are
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# one tree from the port at the southwest corner, which the builder buffers
# out to the engines, whose own latency it takes from their timing views,
# and to the registers of both columns and the band
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 40 -apply_ndr none

# engine clock pins
# the builder aims each engine's latest register, from its view's
# max_clock_tree_path, at the top's registers, so the engine's registers
# arrive early by up to their own spread. buffers in front of each engine's
# clock pin bring the middle of its arrivals, taken from its view as the
# mean of its shortest and longest tree path, to the middle of the top's
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 2 $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no core_clk arrival at $pin"
  }
  return $late
}

# the second entry of each table is the one for a 5 ps edge
proc engine_tree_path {} {
  global engine_build
  set file [open $engine_build/ilm_engine_SS.lib]
  set text [read $file]
  close $file
  set sum 0.0
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text]
    set at [string first {values("} $text $at]
    if {$at < 0} {
      error "no ${kind}_clock_tree_path in the engine's view"
    }
    set list [string range $text [expr {$at + 8}] [expr {[string first {"} $text [expr {$at + 8}]] - 1}]]
    set sum [expr {$sum + [lindex [split $list ,] 1]}]
  }
  return [expr {$sum / 2}]
}

estimate_parasitics -placement
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [$inst getName]/CLK
  }
}
set low inf
set high -inf
foreach pin $registers {
  if {[catch {slow_arrival $pin} arrival]} {
    continue
  }
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
set aim [expr {($low + $high) / 2}]
set inside [engine_tree_path]
puts [format "top registers %.1f to %.1f ps, engine tree path %.1f ps" $low $high $inside]

set engine_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set index 0
foreach engine [find_macros ilm_engine] {
  set pin [$engine getName]/core_clk
  for {set count 0} {$count < 8} {incr count} {
    set before [slow_arrival $pin]
    if {$before + $inside >= $aim - 8.0} {
      break
    }
    set iterm [$engine findITerm core_clk]
    lassign [$iterm getAvgXY] found x y
    set box [$engine getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? $y + 3.0 * $unit : $y - 3.0 * $unit}]
    insert_buffer -buffer_cell [$engine_buffer getName] -load_pins [get_pins $pin] \
      -location [list [expr {$x / $unit}] [expr {$y / $unit}]] \
      -buffer_name clkbuf_engine_$index -net_name clknet_engine_$index
    set_dont_touch [get_cells clkbuf_engine_$index]
    estimate_parasitics -placement
    incr index
  }
  puts [format "%s clock pin %.1f ps, registers about %.1f ps, %d buffers" \
    [$engine getName] [slow_arrival $pin] [expr {[slow_arrival $pin] + $inside}] $count]
}
