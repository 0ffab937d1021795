source flow/common.tcl
set start [clock milliseconds]
load_stage 5_stitch
set_dont_use $dont_use
repair_scope_to_limits
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# port buffers
# every port that switches gets a buffer of its own, so that the level above
# drives one known load and the port's wire ends at one cell
buffer_ports

# a port wired to a hardened block's pin through buffers alone, such as an
# engine's scan port on the edge beside it, runs over the block on M7. the
# port buffer could stand only beside the block, and repair would then
# string more round it, so those buffers go and one buffer stands beside
# the block's pin instead, with the long wire on the port's side
proc buffers_to_block {bterm} {
  set net [$bterm getNet]
  set buffers {}
  set previous NULL
  while {$net ne "NULL"} {
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $previous} {
        lappend iterms $iterm
      }
    }
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 1} {
      return NULL
    }
    set inst [[lindex $iterms 0] getInst]
    set previous $inst
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return $buffers
    }
    if {![string match BUF* [$master getName]]} {
      return NULL
    }
    lappend buffers $inst
    set pin [expr {[[lindex $iterms 0] isInputSignal] ? "Y" : "A"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return NULL
    }
  }
  return NULL
}

set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set feedthroughs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set buffers [buffers_to_block $bterm]
  if {$buffers eq "NULL"} {
    continue
  }
  foreach inst $buffers {
    # an empty list would strip every buffer of the design
    set cells [get_cells -quiet [$inst getName]]
    if {[llength $cells] == 1} {
      remove_buffers $cells
    }
  }

  # the new buffer stands just outside the halo, in front of the pin
  set port_net [$bterm getNet]
  set pin [lindex [$port_net getITerms] 0]
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  set step [microns 3.0]
  set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? $y + $step : $y - $step}]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$feedthroughs]
  set block_net [odb::dbNet_create $block port_buffer_net_$feedthroughs]
  $pin disconnect
  $pin connect $block_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $block_net
  } else {
    [$buffer findITerm A] connect $block_net
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # the short net into the block stays free for hold repair, since the
  # engine's first scan flop sits right behind its pin
  set_dont_touch [get_nets [$port_net getName]]
  set_dont_touch [get_cells [$buffer getName]]
  incr feedthroughs
}
global_connect
puts "ports wired to a block through one buffer beside its pin: $feedthroughs"

# electrical repair with ideal clocks
# test_mode is constant in both modes, but its net is buffered too, because
# it changes between tests
estimate_parasitics -placement
repair_design_with_case_ports

# spare cells, after the port buffers and the first repair, so that the
# cover counts them too, placed in free rows and legalized with the design
source flow/spares.tcl
add_spare_clusters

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
