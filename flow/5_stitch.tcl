source flow/common.tcl
set start [clock milliseconds]
load_stage 5_gpl

set block [ord::get_db_block]
set db [ord::get_db]

# chains of each clock domain, by scan port index
set chains_by_clock [dict get {
  ilm_engine {core_clk {0 1}}
  ilm_top {core_clk {8 9 10 11} reg_clk {12}}
} $level]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc bterm_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# clock root of a register, through buffers, inverters and clock gates
set root_of_net {}
proc clock_root {net} {
  global root_of_net
  set start_name [$net getName]
  if {[dict exists $root_of_net $start_name]} {
    return [dict get $root_of_net $start_name]
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      dict set root_of_net $start_name $root
      return $root
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock net $start_name has no port at its root"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# position along a Hilbert curve over a square grid of 2^16 steps. the
# curve keeps neighbours together in every direction, where a snake over
# rows would cross the engines on every row of the top's west and east columns
proc hilbert_index {x y} {
  set side 65536
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}

# synchronizer stages travel as one unit, first stage then second
set units {}
set paired {}
foreach name [dict keys $flops] {
  if {![regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix suffix]} {
    continue
  }
  set second "$prefix.stage2$suffix"
  if {![dict exists $flops $second]} {
    error "synchronizer $prefix has no second stage"
  }
  lappend units [list [dict get $flops $name] [dict get $flops $second]]
  dict set paired $name 1
  dict set paired $second 1
}
set synchronizers [llength $units]
foreach name [dict keys $flops] {
  if {![dict exists $paired $name]} {
    lappend units [list [dict get $flops $name]]
  }
}

set units_by_clock {}
foreach unit $units {
  set roots {}
  foreach inst $unit {
    lappend roots [clock_root [[$inst findITerm CLK] getNet]]
  }
  set root [lindex $roots 0]
  if {[llength [lsort -unique $roots]] != 1} {
    error "synchronizer stages [[lindex $unit 0] getName] on clocks $roots"
  }
  if {![dict exists $chains_by_clock $root]} {
    error "register [[lindex $unit 0] getName] on clock $root, which has no chain"
  }
  dict lappend units_by_clock $root $unit
}
puts "scan flops [dict size $flops], synchronizers $synchronizers"

# order by location after global placement
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set scale [expr {65535.0 / $span}]

proc keyed_unit {unit} {
  global die scale
  lassign [centre [lindex $unit 0]] x y
  set grid_x [expr {int(($x - [$die xMin]) * $scale)}]
  set grid_y [expr {int(($y - [$die yMin]) * $scale)}]
  return [list [hilbert_index $grid_x $grid_y] $unit]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the port net of a scan input, made where synthesis left the input unread
proc scan_input_net {index} {
  set bterm [bterm_of "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_in\[$index\]"]
    $bterm connect $net
  }
  return $net
}

# the tie that held a scan output low goes, with any buffer left driving nothing
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE|HB)} $master]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set output_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set chain_table {}
set total_length 0
set longest_hop 0

foreach clock [dict keys $chains_by_clock] {
  set chain_ports [dict get $chains_by_clock $clock]
  if {![dict exists $units_by_clock $clock]} {
    error "no registers on $clock"
  }

  set keyed {}
  foreach unit [dict get $units_by_clock $clock] {
    lappend keyed [keyed_unit $unit]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }

  # balanced cuts between units, so a pair of stages never ends a chain
  set count 0
  foreach unit $ordered {
    incr count [llength $unit]
  }
  set pieces {}
  set piece {}
  set filled 0
  set chain 1
  foreach unit $ordered {
    set target [expr {round($chain * double($count) / [llength $chain_ports])}]
    if {[llength $piece] > 0 && $filled + [llength $unit] / 2.0 > $target && $chain < [llength $chain_ports]} {
      lappend pieces $piece
      set piece {}
      incr chain
    }
    lappend piece $unit
    incr filled [llength $unit]
  }
  lappend pieces $piece

  foreach index $chain_ports piece $pieces {
    set flops_in_order {}
    foreach unit $piece {
      lappend flops_in_order {*}$unit
    }
    set scan_in_bterm [bterm_of "scan_in\[$index\]"]
    set scan_out_bterm [bterm_of "scan_out\[$index\]"]

    # the top's own chains get their ports on the die edge nearest each end
    if {$level eq "ilm_top"} {
      set unit [expr {double([$block getDbUnitsPerMicron])}]
      lassign [centre [lindex $flops_in_order 0]] x y
      place_scan_pin "scan_in\[$index\]" [expr {$x / $unit}] [expr {$y / $unit}]
      lassign [centre [lindex $flops_in_order end]] x y
      place_scan_pin "scan_out\[$index\]" [expr {$x / $unit}] [expr {$y / $unit}]
    }

    # enter the chain at the end nearer its ports
    set first [centre [lindex $flops_in_order 0]]
    set last [centre [lindex $flops_in_order end]]
    set in_pin [pin_centre $scan_in_bterm]
    set out_pin [pin_centre $scan_out_bterm]
    if {[distance $in_pin $last] + [distance $first $out_pin] < [distance $in_pin $first] + [distance $last $out_pin]} {
      set reversed {}
      foreach unit [lreverse $piece] {
        lappend reversed {*}$unit
      }
      set flops_in_order $reversed
    }

    # stitch QN to the next SI
    set previous [scan_input_net $index]
    set previous_place $in_pin
    foreach inst $flops_in_order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set place [centre $inst]
      set hop [distance $previous_place $place]
      incr total_length $hop
      set longest_hop [expr {max($longest_hop, $hop)}]
      set previous [[$inst findITerm QN] getNet]
      set previous_place $place
    }

    # the last QN drives the scan output through a buffer beside it
    set old_net [$scan_out_bterm getNet]
    if {$old_net ne "NULL"} {
      $scan_out_bterm disconnect
      remove_dead_driver $old_net
    }
    set out_name "scan_out\[$index\]"
    if {[$block findNet $out_name] ne "NULL"} {
      set out_name "scan_out_$index"
    }
    set out_net [odb::dbNet_create $block $out_name]
    $scan_out_bterm connect $out_net
    set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign $previous_place x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr total_length [distance $previous_place $out_pin]

    puts "scan chain $index on $clock: [llength $flops_in_order] flops"
    lappend chain_table [list $index $clock [llength $flops_in_order]]
  }
}
global_connect
puts [format "scan wire estimate %.0f um, longest hop %.1f um" \
  [expr {$total_length / double([$block getDbUnitsPerMicron])}] \
  [expr {$longest_hop / double([$block getDbUnitsPerMicron])}]]

# no flop may keep its own QN on SI
set looped 0
foreach inst [dict values $flops] {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}
if {$looped > 0} {
  error "$looped scan flops still loop QN to SI"
}

# chain lengths for the shift simulation
set table [open $build/5_stitch.chains w]
foreach row [lsort -integer -index 0 $chain_table] {
  puts $table [join $row " "]
}
close $table

save_stage 5_stitch
stage_time 5_stitch $start
