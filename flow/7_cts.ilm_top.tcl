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
build_clock_tree 40 -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -apply_ndr none

# engine clock pins
# the builder aims each engine's latest register, from its view's
# max_clock_tree_path, at the top's registers, so the engine's registers
# arrive early by up to their own spread. buffers in front of each engine's
# clock pin bring the mean arrival of its registers, from the engine's own
# routed run, to the mean of the top's. the flat analysis of the whole
# block then takes its port budgets from the same reference as the top's
# sign-off, and the paths between the levels see no planned skew
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 2 $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no core_clk arrival at $pin"
  }
  return $late
}

proc engine_mean_latency {} {
  global engine_build
  set file [open $engine_build/ilm_engine_SS.latency]
  set line [gets $file]
  close $file
  if {![regexp {^([0-9.]+) ([0-9]+)$} $line -> latency count] || $count == 0} {
    error "no mean register latency in $engine_build/ilm_engine_SS.latency"
  }
  return $latency
}

estimate_parasitics -placement
set sum 0.0
set count 0
set low inf
set high -inf
# spare flops are no registers of the function, and stay out of the mean
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[catch {slow_arrival [$inst getName]/CLK} arrival]} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  incr count
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
if {$count == 0} {
  error "no top register with a core_clk arrival"
}
set aim [expr {$sum / $count}]
set inside [engine_mean_latency]
puts [format "top registers %.1f to %.1f ps, mean %.1f ps over %d, engine mean latency %.1f ps" \
  $low $high $aim $count $inside]

# a buffer is kept only where it brings the engine nearer the aim
set engine_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set index 0
foreach engine [find_macros ilm_engine] {
  set pin [$engine getName]/core_clk
  set added 0
  for {set count 0} {$count < 8} {incr count} {
    set before [expr {$aim - [slow_arrival $pin] - $inside}]
    if {$before <= 0} {
      break
    }
    set iterm [$engine findITerm core_clk]
    set feed [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set box [$engine getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? $y + 3.0 * $unit : $y - 3.0 * $unit}]
    set name [get_full_name [insert_buffer -buffer_cell [$engine_buffer getName] -load_pins [get_pins $pin] \
      -location [list [expr {$x / $unit}] [expr {$y / $unit}]] \
      -buffer_name clkbuf_engine_$index -net_name clknet_engine_$index]]
    estimate_parasitics -placement
    set after [expr {$aim - [slow_arrival $pin] - $inside}]
    if {abs($after) >= abs($before)} {
      set buffer [$block findInst $name]
      set net [[$buffer findITerm Y] getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $iterm connect $feed
      estimate_parasitics -placement
      break
    }
    set_dont_touch [get_cells $name]
    incr added
    incr index
  }
  puts [format "%s clock pin %.1f ps, registers about %.1f ps, aim %.1f ps, %d buffers" \
    [$engine getName] [slow_arrival $pin] [expr {[slow_arrival $pin] + $inside}] $aim $added]
}
