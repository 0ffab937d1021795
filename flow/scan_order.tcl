# a shift path from QN to the next SI has almost no delay, so the skew
# between two clock leaves fails hold on it. the flops of each chain are
# grouped by the net at their clock pin, so that hold repair is needed
# only where the chain moves on to the next leaf
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc pass_through {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# next scan element on a net, through buffers: a flop's SI, an engine's
# scan input or a scan output port
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[scan_flop $inst] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[[$inst getMaster] getName] eq "ilm_engine" && [string match scan_in* $pin]} {
          lappend found [list engine $iterm]
        } elseif {[pass_through $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# elements of the chain that starts at a scan input port
proc walk_chain {bterm} {
  set elements {}
  set net [$bterm getNet]
  for {set steps 0} {$steps < 100000} {incr steps} {
    set found [scan_successors $net]
    if {[llength $found] != 1} {
      error "chain from [$bterm getName] forks or stops after [llength $elements] elements ([llength $found] successors)"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      return [list $elements [$object getName]]
    }
    if {$kind eq "engine"} {
      regexp {\[([0-9]+)\]$} [[$object getMTerm] getName] -> index
      set inst [$object getInst]
      lappend elements [list engine "[$inst getName]/$index"]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      lappend elements [list flop $object]
      set net [[$object findITerm QN] getNet]
    }
  }
  error "chain from [$bterm getName] does not end"
}

# runs of flops between engines, as units that keep a synchronizer's stages
# together, first stage then second
proc flop_runs {elements} {
  set runs {}
  set run {}
  set pending {}
  foreach element $elements {
    lassign $element kind object
    if {$kind ne "flop"} {
      if {[llength $pending] > 0} {
        error "synchronizer stage [[lindex $pending 0] getName] is not followed by its second stage"
      }
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run {}
      continue
    }
    set name [$object getName]
    if {[llength $pending] > 0} {
      set first [[lindex $pending 0] getName]
      regexp {^(.*)\.stage1(\$.*)?$} $first -> prefix suffix
      if {$name ne "$prefix.stage2$suffix"} {
        error "synchronizer stage $first is followed by $name"
      }
      lappend run [list [lindex $pending 0] $object]
      set pending {}
    } elseif {[regexp {^(.*)\.stage1(\$.*)?$} $name]} {
      set pending [list $object]
    } else {
      lappend run [list $object]
    }
  }
  if {[llength $pending] > 0} {
    error "a chain ends on synchronizer stage [[lindex $pending 0] getName]"
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc run_flops {run} {
  return [concat {*}$run]
}

proc leaf_changes {flops} {
  set changes 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[leaf $previous] ne [leaf $next]} {
      incr changes
    }
  }
  return $changes
}

proc wire_length {flops} {
  set length 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    incr length [distance [centre $previous] [centre $next]]
  }
  return $length
}

proc unit_place {unit} {
  set sum_x 0
  set sum_y 0
  foreach inst $unit {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $unit]}] [expr {$sum_y / [llength $unit]}]]
}

proc path_length {places} {
  set length 0
  foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
    incr length [distance $a $b]
  }
  return $length
}

# open path through the points with both ends held, by 2-opt and by moving
# single points
proc improve_path {items places} {
  set count [llength $items]
  if {$count < 4} {
    return $items
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $places $i]
      set b [lindex $places [expr {$i + 1}]]
      set ab [distance $a $b]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set c [lindex $places $j]
        set d [lindex $places [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
          set first [expr {$i + 1}]
          set items [lreplace $items $first $j {*}[lreverse [lrange $items $first $j]]]
          set places [lreplace $places $first $j {*}[lreverse [lrange $places $first $j]]]
          set b [lindex $places $first]
          set ab [distance $a $b]
          set improved 1
        }
      }
    }
    for {set i 1} {$i < $count - 1} {incr i} {
      set point [lindex $places $i]
      set before [lindex $places [expr {$i - 1}]]
      set after [lindex $places [expr {$i + 1}]]
      set saved [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
      set best {}
      for {set j 0} {$j < $count - 1} {incr j} {
        if {$j == $i - 1 || $j == $i} {
          continue
        }
        set c [lindex $places $j]
        set d [lindex $places [expr {$j + 1}]]
        set added [expr {[distance $c $point] + [distance $point $d] - [distance $c $d]}]
        if {$added < $saved && ($best eq {} || $added < [lindex $best 0])} {
          set best [list $added $j]
        }
      }
      if {$best ne {}} {
        set j [lindex $best 1]
        set item [lindex $items $i]
        set items [lreplace $items $i $i]
        set places [lreplace $places $i $i]
        set at [expr {$j < $i ? $j + 1 : $j}]
        set items [linsert $items $at $item]
        set places [linsert $places $at $point]
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return $items
}

# nearest neighbour from the start, the given end last, then 2-opt
proc order_points {keys places start finish} {
  set left {}
  foreach key $keys place $places {
    dict set left $key $place
  }
  set order {}
  set current $start
  while {[dict size $left] > 0} {
    set best {}
    dict for {key place} $left {
      set gap [distance $current $place]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $key]
      }
    }
    set key [lindex $best 1]
    lappend order $key
    set current [dict get $left $key]
    dict unset left $key
  }
  set lookup {}
  foreach key $keys place $places {
    dict set lookup $key $place
  }
  set items [concat [list start] $order [list finish]]
  set points [concat [list $start] [lmap key $order {dict get $lookup $key}] [list $finish]]
  return [lrange [improve_path $items $points] 1 end-1]
}

# units of one run in leaf order. the first and last unit stay, because
# the scan ports were placed beside them and an engine's scan output
# feeds the first
proc order_run {run} {
  set first [lindex $run 0]
  set last [lindex $run end]
  set middle [lrange $run 1 end-1]
  set start_leaf [leaf [lindex $first end]]
  set end_leaf [leaf [lindex $last 0]]

  set groups {}
  foreach item $middle {
    dict lappend groups [leaf [lindex $item 0]] $item
  }
  set centres {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [unit_place $member] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $name [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # leaf order, the leaves of the two ends at the ends
  set start [unit_place $first]
  set finish [unit_place $last]
  set head {}
  set tail {}
  set free {}
  foreach name [dict keys $groups] {
    if {$name eq $start_leaf} {
      set head [list $name]
    } elseif {$name eq $end_leaf} {
      set tail [list $name]
    } else {
      lappend free $name
    }
  }
  set from [expr {[llength $head] ? [dict get $centres $head] : $start}]
  set to [expr {[llength $tail] ? [dict get $centres $tail] : $finish}]
  set leaves [concat $head [order_points $free [lmap name $free {dict get $centres $name}] $from $to] $tail]

  # each leaf entered at the unit nearest the chain so far and left at
  # whichever of the three units nearest the next leaf gives the shorter wire
  set ordered [list $first]
  set current $start
  foreach name $leaves next [concat [lrange $leaves 1 end] [list {}]] {
    set target [expr {$next eq {} ? $finish : [dict get $centres $next]}]
    set members [dict get $groups $name]
    set places [lmap member $members {unit_place $member}]
    if {[llength $members] == 1} {
      lappend ordered [lindex $members 0]
      set current [lindex $places 0]
      continue
    }
    set indices {}
    for {set index 0} {$index < [llength $members]} {incr index} {
      lappend indices $index
    }
    set entry [lindex [lsort -integer -index 0 [lmap place $places index $indices \
      {list [distance $current $place] $index}]] 0 1]
    set exits {}
    foreach place $places index $indices {
      if {$index != $entry} {
        lappend exits [list [distance $place $target] $index]
      }
    }
    set best {}
    foreach candidate [lrange [lsort -integer -index 0 $exits] 0 2] {
      lassign $candidate gap exit
      set inner {}
      foreach index $indices {
        if {$index != $entry && $index != $exit} {
          lappend inner $index
        }
      }
      set path [concat [list $entry] [order_points $inner [lmap index $inner {lindex $places $index}] \
        [lindex $places $entry] [lindex $places $exit]] [list $exit]]
      set length [expr {[path_length [lmap index $path {lindex $places $index}]] + $gap}]
      if {$best eq {} || $length < [lindex $best 0]} {
        set best [list $length $path]
      }
    }
    set path [lindex $best 1]
    set exit [lindex $path end]
    foreach index $path {
      lappend ordered [lindex $members $index]
    }
    set current [lindex $places $exit]
  }
  lappend ordered $last
  return $ordered
}

# buffers left without a load by the new order
proc remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next_nets {}
    foreach net [lsort -unique $nets] {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads > 0 || $driver eq "NULL" || ![pass_through $driver]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next_nets $input
      }
    }
    set nets $next_nets
  }
  return $removed
}

# chains as stitched
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set chains $index [walk_chain $bterm]
  }
}
if {[dict size $chains] == 0} {
  error "no scan input port found"
}

# new order, reconnected only where a flop gets another predecessor
set freed {}
set totals {0 0 0 0 0}
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] elements scan_out
  set counts {0 0 0 0 0 0}
  foreach run [flop_runs $elements] {
    set before [run_flops $run]
    if {[llength $run] > 3} {
      set after [run_flops [order_run $run]]
    } else {
      set after $before
    }
    if {[lsort $before] ne [lsort $after]} {
      error "chain $index lost or gained flops in the new order"
    }
    foreach previous [lrange $after 0 end-1] inst [lrange $after 1 end] {
      set net [[$previous findITerm QN] getNet]
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      if {[lsearch -exact [lmap found [scan_successors $net] {lindex $found 1}] $inst] >= 0} {
        continue
      }
      $scan_input disconnect
      $scan_input connect $net
      lappend freed $old
    }
    set groups [llength [lsort -unique [lmap inst $before {leaf $inst}]]]
    set counts [lmap count $counts value [list [llength $before] $groups \
      [leaf_changes $before] [leaf_changes $after] [wire_length $before] [wire_length $after]] {
      expr {$count + $value}
    }]
  }
  lassign $counts flops groups changes_before changes_after wire_before wire_after
  puts [format "scan chain %d: %d flops, %d leaf nets, leaf changes %d to %d, wire %.0f to %.0f um" \
    $index $flops $groups $changes_before $changes_after [expr {$wire_before / $unit}] [expr {$wire_after / $unit}]]
  set totals [lmap total $totals value [list $flops $changes_before $changes_after $wire_before $wire_after] {
    expr {$total + $value}
  }]
  dict set chains $index [list $elements $scan_out]
}
set removed [remove_dead_buffers $freed]
lassign $totals flops changes_before changes_after wire_before wire_after
puts [format "scan order: %d flops, leaf changes %d to %d, wire %.0f to %.0f um, %d buffers removed" \
  $flops $changes_before $changes_after [expr {$wire_before / $unit}] [expr {$wire_after / $unit}] $removed]

proc element_name {element} {
  lassign $element kind object
  return [expr {$kind eq "flop" ? [$object getName] : $object}]
}

# every chain again from its port, to the same output with the same flops
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] elements scan_out
  lassign [walk_chain [$block findBTerm "scan_in\[$index\]"]] walked walked_out
  flop_runs $walked
  set names [lsort [lmap element $elements {element_name $element}]]
  set walked_names [lsort [lmap element $walked {element_name $element}]]
  if {$walked_out ne $scan_out || $walked_names ne $names} {
    error "chain $index now reaches $walked_out with [llength $walked_names] elements, not $scan_out with [llength $names]"
  }
}
