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

# scan flops, less the spares, which stay in no chain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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

# balanced cuts between units, so a pair of stages never ends a chain
proc balanced_pieces {ordered chains} {
  set count 0
  foreach unit $ordered {
    incr count [llength $unit]
  }
  set pieces {}
  set piece {}
  set filled 0
  set chain 1
  foreach unit $ordered {
    set target [expr {round($chain * double($count) / $chains)}]
    if {[llength $piece] > 0 && $filled + [llength $unit] / 2.0 > $target && $chain < $chains} {
      lappend pieces $piece
      set piece {}
      incr chain
    }
    lappend piece $unit
    incr filled [llength $unit]
  }
  lappend pieces $piece
  return $pieces
}

# QN of each flop to the next SI, from the given net and place
proc stitch_flops {flops previous previous_place} {
  global total_length longest_hop
  foreach inst $flops {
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
  return [list $previous $previous_place]
}

# the last QN drives the scan output through a buffer beside it
proc drive_scan_output {index previous previous_place} {
  global block output_buffer total_length
  set scan_out_bterm [bterm_of "scan_out\[$index\]"]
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
  incr total_length [distance $previous_place [pin_centre $scan_out_bterm]]
}

proc flops_of {units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}$unit
  }
  return $flops
}

# distance to the nearer of the north and south edges
proc edge_distance {place} {
  global die
  set y [lindex $place 1]
  return [expr {min($y - [$die yMin], [$die yMax] - $y)}]
}

# the port on a pin's net, through any buffers that placement put on it
proc port_through_buffers {iterm} {
  set net [$iterm getNet]
  set input [$iterm isInputSignal]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next NULL
    if {$input} {
      set driver [output_iterm $net]
      if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    } else {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
          set next [[$buffer findITerm Y] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# wire of a segment hooked to an engine chain, in each direction. the
# segment always follows the engine's scan output, with a new port straight
# north or south of its free end, so that the engine's scan inputs stay on
# the top's scan ports as in the RTL and the equivalence of the macros'
# inputs holds
proc segment_choice {units engine_in engine_out port_in} {
  set forward [flops_of $units]
  set head [centre [lindex $forward 0]]
  set tail [centre [lindex $forward end]]
  set kept_in [distance $port_in $engine_in]
  set options [list \
    [list [expr {$kept_in + [distance $engine_out $head] + [edge_distance $tail]}] 0] \
    [list [expr {$kept_in + [distance $engine_out $tail] + [edge_distance $head]}] 1]]
  return [lindex [lsort -integer -index 0 $options] 0]
}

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

  # chains through the engines
  # each engine chain runs between the top's scan ports of the same index,
  # and a segment of top flops on that chain brings every core_clk chain of
  # the block to within a flop of the same length
  if {$level eq "ilm_top" && $clock eq "core_clk"} {
    set engine_table $engine_build/5_stitch.chains
    if {![file exists $engine_table]} {
      error "no engine chain table $engine_table"
    }
    set engine_lengths {}
    set file [open $engine_table]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] >= 3} {
        dict set engine_lengths [lindex $line 0] [lindex $line 2]
      }
    }
    close $file

    # top chain of each engine chain, from the ports on the engine's pins
    set through {}
    foreach inst [find_macros ilm_engine] {
      foreach iterm [$inst getITerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> engine_chain]} {
          continue
        }
        set out_iterm [$inst findITerm "scan_out\[$engine_chain\]"]
        set ports [list [port_through_buffers $iterm] [port_through_buffers $out_iterm]]
        if {![regexp {^scan_in\[([0-9]+)\]$} [lindex $ports 0] -> index] || [lindex $ports 1] ne "scan_out\[$index\]"} {
          error "[$inst getName] chain $engine_chain is wired to ports '$ports', not one scan port pair"
        }
        if {![dict exists $engine_lengths $engine_chain]} {
          error "$engine_table has no chain $engine_chain"
        }
        dict set through $index [list $inst $iterm $out_iterm [dict get $engine_lengths $engine_chain] $engine_chain]
      }
    }

    # chain totals, with the flops left over from an even split going to
    # the top's own chains first
    set count [llength [flops_of $ordered]]
    set total $count
    dict for {index row} $through {
      incr total [lindex $row 3]
    }
    set chains [expr {[llength $chain_ports] + [dict size $through]}]
    set balanced [expr {$total / $chains}]
    set spare [expr {$total % $chains - [llength $chain_ports]}]
    set wanted {}
    set chains_of_engine {}
    foreach index [lsort -integer [dict keys $through]] {
      set length [expr {$balanced - [lindex [dict get $through $index] 3] + ($spare > 0)}]
      incr spare -1
      if {$length < 1} {
        error "engine chain on scan port $index is not shorter than the balanced length $balanced"
      }
      dict set wanted $index $length
      dict lappend chains_of_engine [[lindex [dict get $through $index] 0] getName] $index
    }
    puts "core_clk chains: $chains, $total flops, balanced length $balanced"

    # each engine in turn takes the free unit nearest the middle of its scan
    # pins, a synchronizer pair only where both stages fit, until it holds
    # the flops of both its segments
    set nearest {}
    set cursor {}
    set need {}
    set taken {}
    foreach engine [dict keys $chains_of_engine] {
      set sum_x 0
      set sum_y 0
      set pins 0
      set flops_wanted 0
      foreach index [dict get $chains_of_engine $engine] {
        lassign [dict get $through $index] inst in_iterm out_iterm
        foreach pin [list $in_iterm $out_iterm] {
          lassign [iterm_place $pin] x y
          incr sum_x $x
          incr sum_y $y
          incr pins
        }
        incr flops_wanted [dict get $wanted $index]
      }
      set anchor [list [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]]
      set by_distance {}
      set position 0
      foreach unit $ordered {
        lappend by_distance [list [distance $anchor [centre [lindex $unit 0]]] $position]
        incr position
      }
      dict set nearest $engine [lmap pair [lsort -integer -index 0 $by_distance] {lindex $pair 1}]
      dict set cursor $engine 0
      dict set need $engine $flops_wanted
      dict set taken $engine {}
    }
    set claimed {}
    set open [dict keys $chains_of_engine]
    while {[llength $open] > 0} {
      set still_open {}
      foreach engine $open {
        set candidates [dict get $nearest $engine]
        set left [dict get $need $engine]
        for {set at [dict get $cursor $engine]} {$at < [llength $candidates]} {incr at} {
          set position [lindex $candidates $at]
          if {![dict exists $claimed $position] && [llength [lindex $ordered $position]] <= $left} {
            break
          }
        }
        if {$at == [llength $candidates]} {
          error "no core_clk flops left for the segments of $engine"
        }
        dict set cursor $engine [expr {$at + 1}]
        dict set claimed $position $engine
        dict lappend taken $engine $position
        set left [expr {$left - [llength [lindex $ordered $position]]}]
        dict set need $engine $left
        if {$left > 0} {
          lappend still_open $engine
        }
      }
      set open $still_open
    }

    # an engine's flops in location order are cut between its two chains,
    # in the assignment that gives the shorter wire
    set through_start $total_length
    foreach engine [dict keys $chains_of_engine] {
      set units [lmap position [lsort -integer [dict get $taken $engine]] {lindex $ordered $position}]
      set indices [dict get $chains_of_engine $engine]
      set best {}
      foreach order [list $indices [lreverse $indices]] {
        set pieces {}
        set piece {}
        set filled 0
        set cut [dict get $wanted [lindex $order 0]]
        foreach unit $units {
          if {[llength $pieces] == 0 && [llength $piece] > 0 && $filled + [llength $unit] / 2.0 > $cut} {
            lappend pieces $piece
            set piece {}
          }
          lappend piece $unit
          incr filled [llength $unit]
        }
        lappend pieces $piece
        set wire 0
        set plan {}
        foreach index $order piece $pieces {
          lassign [dict get $through $index] inst in_iterm out_iterm
          set choice [segment_choice $piece [iterm_place $in_iterm] [iterm_place $out_iterm] \
            [pin_centre [bterm_of "scan_in\[$index\]"]]]
          incr wire [lindex $choice 0]
          lappend plan [list $index $piece [lindex $choice 1]]
        }
        if {[llength $best] == 0 || $wire < [lindex $best 0]} {
          set best [list $wire $plan]
        }
      }

      foreach step [lindex $best 1] {
        lassign $step index piece reversed
        lassign [dict get $through $index] inst in_iterm out_iterm engine_length engine_chain
        set segment_start $total_length
        set flops_in_order [flops_of [expr {$reversed ? [lreverse $piece] : $piece}]]
        set unit [expr {double([$block getDbUnitsPerMicron])}]
        lassign [centre [lindex $flops_in_order end]] x y
        place_scan_pin "scan_out\[$index\]" [expr {$x / $unit}] [expr {$y / $unit}]
        set scan_out_bterm [bterm_of "scan_out\[$index\]"]
        set old_net [$scan_out_bterm getNet]
        $scan_out_bterm disconnect
        remove_dead_driver $old_net
        set engine_net [$out_iterm getNet]
        incr total_length [distance [pin_centre [bterm_of "scan_in\[$index\]"]] [iterm_place $in_iterm]]
        lassign [stitch_flops $flops_in_order $engine_net [iterm_place $out_iterm]] previous previous_place
        drive_scan_output $index $previous $previous_place
        puts [format "scan chain %d on core_clk: %d top flops after %s chain %d of %d flops, %d in all, %.0f um" \
          $index [llength $flops_in_order] [$inst getName] $engine_chain \
          $engine_length [expr {[llength $flops_in_order] + $engine_length}] \
          [expr {($total_length - $segment_start) / double([$block getDbUnitsPerMicron])}]]
        lappend chain_table [list $index $clock [llength $flops_in_order]]
      }
    }
    set through_length [expr {$total_length - $through_start}]

    set position 0
    set remaining {}
    foreach unit $ordered {
      if {![dict exists $claimed $position]} {
        lappend remaining $unit
      }
      incr position
    }
    set ordered $remaining
  }

  set pieces [balanced_pieces $ordered [llength $chain_ports]]

  foreach index $chain_ports piece $pieces {
    set flops_in_order [flops_of $piece]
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
      set flops_in_order [flops_of [lreverse $piece]]
    }

    lassign [stitch_flops $flops_in_order [scan_input_net $index] $in_pin] previous previous_place
    drive_scan_output $index $previous $previous_place

    puts "scan chain $index on $clock: [llength $flops_in_order] flops"
    lappend chain_table [list $index $clock [llength $flops_in_order]]
  }
}
global_connect
puts [format "scan wire estimate %.0f um, longest hop %.1f um" \
  [expr {$total_length / double([$block getDbUnitsPerMicron])}] \
  [expr {$longest_hop / double([$block getDbUnitsPerMicron])}]]
if {[info exists through_length]} {
  puts [format "scan wire estimate of the chains through the engines %.0f um" \
    [expr {$through_length / double([$block getDbUnitsPerMicron])}]]
}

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
