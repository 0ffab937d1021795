source flow/common.tcl
set start [clock milliseconds]
load_stage 6_dpl {slow fast}
set_dont_use $dont_use
repair_scope_to_limits
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# clock wires
# the platform's estimate for clock wires is far above the M5 and M6 that
# the tree is routed on, and would oversize the tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# memory clock pins
# the tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the flops, so their clock pins are taken off the net here
# and put back on the register tree after it is built
set block [ord::get_db_block]
set memory_pins {}
foreach master $sram_masters {
  foreach inst [find_macros $master] {
    set iterm [$inst findITerm clk]
    lappend memory_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $memory_pins]"

# tree
set clock_buffers [lmap size {4f 6f 8 12f} { set name BUFx${size}_ASAP7_75t_L }]
source [file join [file dirname [info script]] 7_cts.$level.tcl]

# memories on the register tree
# the SRAM clock pins lie at the far corners of the macros, about 100 um
# from the flops, so each pin gets a buffer of its own beside it, and the
# long wire is on that buffer's input. the buffer is fed from the input net
# of the leaf buffer nearest to the pin or from one of the three nets above
# it, whichever brings the pin nearest to a set lead ahead of the leaf's
# input arrival, so that the memory is clocked ahead of the registers that
# launch into it
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# whether a clock net is reached from the root without a clock gate
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# tree buffers that drive flops and are not behind a clock gate
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set drives_flops 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {$drives_flops && [ungated $input]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return nan
  }
  return $late
}

set leaves [leaf_buffers]
if {[llength $leaves] == 0} {
  error "no ungated leaf buffer found for the memory clock pins"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set targets {}
foreach leaf $leaves {
  dict set targets [$leaf getName] [late_arrival [$leaf getName]/A slow]
}

proc insert_memory_buffer {iterm location index} {
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins [[$iterm getInst] getName]/clk] \
    -location $location -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index]
  estimate_parasitics -placement
  return [get_full_name $buffer]
}

# the memories' 50 ps hold, against the short paths from the write data
# registers, asked for a hold buffer on nearly every data pin with the
# memories clocked at their leaf. aimed 20 ps ahead of the nearest leaf's
# input, they are clocked about 50 ps ahead of the registers at the slow
# corner, which left no hold buffer at the memories after the tree. a lead
# of 40 ps left 5 ps less setup slack there
set memory_lead 20.0
set index 0
set memory_buffers {}
foreach pair $memory_pins {
  set iterm [lindex $pair 0]
  set inst [$iterm getInst]
  set pin [$inst getName]/clk
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set target [expr {[dict get $targets [$leaf getName]] - $memory_lead}]
  set feeds [list [[$leaf findITerm A] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set parent [clock_driver [lindex $feeds end]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
      break
    }
    set above [[$parent findITerm A] getNet]
    set driver [clock_driver $above]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend feeds $above
  }

  # the buffer stands in the channel, clear of the macro's halo
  set side [expr {abs($x - [[$inst getBBox] xMin]) < abs($x - [[$inst getBBox] xMax]) ? -1 : 1}]
  set location [list [expr {$x / $unit + $side * 3.0}] [expr {$y / $unit - 1.0}]]
  set tried {}
  foreach feed $feeds {
    $iterm connect $feed
    set name [insert_memory_buffer $iterm $location $index]
    lappend tried [list [expr {abs([late_arrival $pin slow] - $target)}] [$feed getName]]
    set buffer [$block findInst $name]
    set net [[$buffer findITerm Y] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set feed_name [lindex [lsort -real -index 0 $tried] 0 1]
  $iterm connect [$block findNet $feed_name]
  set name [insert_memory_buffer $iterm $location $index]
  set_dont_touch [get_cells $name]
  lappend memory_buffers [list $pin $feed_name $target [$leaf getName]]
  incr index
}
foreach record $memory_buffers {
  lassign $record pin feed_name target leaf_name
  puts [format "%s fed from %s, latency %.1f ps, aim %.1f ps at the input of %s (slow corner)" \
    $pin $feed_name [late_arrival $pin slow] $target $leaf_name]
}

# constraints again, with the port budgets on the built tree
set ::clock_tree_built 1
read_constraints

# scan chains in the order of the clock leaves
source flow/scan_order.tcl
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# timing repair at both corners and in both modes
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_design_with_case_ports -slew_margin 15 -cap_margin 10

# legal placement
set_placement_padding -global -left 1 -right 1
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

save_stage 7_cts
stage_time 7_cts $start
