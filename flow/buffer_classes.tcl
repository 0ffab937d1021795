source flow/common.tcl
set start [clock milliseconds]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/buffer_classes.txt"}]

load_stage 11_final {slow fast typical}
read_scene_parasitics $build/final.spef {slow fast typical}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# instances of the synthesized netlist
# escaped names differ between the netlist and the database only in their
# backslashes, so both sides are compared without them
array set synthesized {}
set netlist [open $build/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+\S+\s+\\?(\S+)\s*\($} $line -> name]} {
    set synthesized([string map {\\ {}} $name]) 1
  }
}
close $netlist
if {[array size synthesized] == 0} {
  error "no instance read from $build/1_synth.v"
}

# cells added after synthesis, without taps, end caps, fillers and decap.
# the spare cells are counted apart, since they serve no path of the
# function and their outputs drive no net
set added {}
set spares {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists synthesized([string map {\\ {}} [$inst getName]])]} {
    incr kept
    continue
  }
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[$master getName] eq $tap_master || [$master getName] in $filler_masters || [$master getName] in $decap_masters} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  lappend added $inst
}
set removed [expr {[array size synthesized] - $kept}]

# kinds of master, from their Liberty views
set master_kinds {}
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {![dict exists $master_kinds $name]} {
    set cells [get_lib_cells -quiet $name]
    if {[llength $cells] == 0} {
      dict set master_kinds $name none
    } elseif {[get_property [lindex $cells 0] is_buffer] || [get_property [lindex $cells 0] is_inverter]} {
      dict set master_kinds $name buffer
    } else {
      dict set master_kinds $name logic
    }
  }
  return [dict get $master_kinds $name]
}

# a layout without added buffers points at a wrong database or netlist
if {[llength $added] == 0} {
  error "no cell added after synthesis in $build/11_final.odb"
}
set buffers 0
foreach inst $added {
  if {[master_kind [$inst getMaster]] eq "buffer"} {
    incr buffers
  }
}
if {$buffers == 0} {
  error "no buffer or inverter among the [llength $added] cells added after synthesis"
}

# reason, from the name that each step gives its cells
proc reason_of {inst} {
  set name [$inst getName]
  foreach {pattern reason} {
    {^load_slew[0-9]+$} load_slew
    {^rebuffer[0-9]+$} rebuffer
    {^hold[0-9]+$} hold
    {^max_length[0-9]+$} max_length
    {^max_cap[0-9]+$} max_cap
    {^fanout[0-9]+$} fanout
    {^split[0-9]+$} split
    {^wire[0-9]+$} wire
    {^input[0-9]+$} input
    {^output[0-9]+$} output
    {^remap[0-9]+$} remap
    {^clone[0-9]+$} clone
    {^clkbuf_memory_[0-9]+$} clock_memory
    {^clkbuf_engine_[0-9]+$} clock_engine
    {^clkbuf_leaf_} clock_leaf
    {^clkbuf_} clock_tree
    {^port_buffer_[0-9]+$} port_buffer
    {^scan_out_buffer_[0-9]+$} scan_out
  } {
    if {[regexp $pattern $name]} {
      return $reason
    }
  }
  if {[string match CORE_TIE* [[$inst getMaster] getType]]} {
    return tie
  }
  return other
}

# the input and output of a buffer or inverter
proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return ""
}

# the net at the head of a chain of buffers and inverters
set net_roots {}
proc root_net {net} {
  global net_roots
  set path {}
  while {![dict exists $net_roots $net] && $net ni $path} {
    lappend path $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || [master_kind [$driver getMaster]] ne "buffer"} {
      break
    }
    set input [signal_iterm $driver in]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set root [expr {[dict exists $net_roots $net] ? [dict get $net_roots $net] : $net}]
  foreach step $path {
    dict set net_roots $step $root
  }
  return $root
}

# every net below the head, through buffers and inverters
proc tree_nets {root} {
  set nets [list $root]
  set seen [dict create $root 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || [master_kind [[$iterm getInst] getMaster]] ne "buffer"} {
        continue
      }
      set output [signal_iterm [$iterm getInst] out]
      if {$output ne "" && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
        dict set seen [$output getNet] 1
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

# macro outlines, less a margin so that wires ending on the edge pins of
# an engine or SRAM do not count as running over it
set over_margin [microns 1.0]
set macro_boxes {}
foreach {kind masters} [list over_engine ilm_engine over_sram $sram_masters] {
  foreach master $masters {
    foreach macro [find_macros $master] {
      set box [$macro getBBox]
      lappend macro_boxes [list $kind [expr {[$box xMin] + $over_margin}] [expr {[$box yMin] + $over_margin}] \
        [expr {[$box xMax] - $over_margin}] [expr {[$box yMax] - $over_margin}]]
    }
  }
}

proc overlapped {x0 y0 x1 y1} {
  global macro_boxes
  set kinds {}
  foreach box $macro_boxes {
    lassign $box kind bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      lappend kinds $kind
    }
  }
  return [lsort -unique $kinds]
}

# a net runs over a macro where one of its routed shapes lies inside the
# macro's outline. a net without wires falls back on the box of its pins
set over_nets {}
set nets_by_pins 0
proc over_macros {net} {
  global over_nets nets_by_pins
  if {[dict exists $over_nets $net]} {
    return [dict get $over_nets $net]
  }
  set kinds {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    set candidates [overlapped [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[llength $candidates] > 0} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape] && [llength $kinds] < [llength $candidates]} {
        set kinds [lsort -unique [concat $kinds [overlapped [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
      }
    }
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    incr nets_by_pins
    set box [$net getTermBBox]
    set kinds [overlapped [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set over_nets $net $kinds
  return $kinds
}

# what a tree touches: clock, scan enable, test mode, clock gate enables,
# engine and SRAM pins, ports, and wires over an engine or an SRAM
set tree_flags {}
proc flags_of {root} {
  global tree_flags sram_masters
  if {[dict exists $tree_flags $root]} {
    return [dict get $tree_flags $root]
  }
  set flags {}
  foreach net [tree_nets $root] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set flags clock 1
    }
    foreach bterm [$net getBTerms] {
      dict set flags port 1
      if {[$bterm getName] in {scan_en test_mode}} {
        dict set flags [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "ilm_engine"} {
        dict set flags engine_pin 1
      } elseif {[$master getName] in $sram_masters} {
        dict set flags sram_pin 1
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] in {ENA SE}} {
        dict set flags clock_gate_enable 1
      }
    }
    foreach kind [over_macros $net] {
      dict set flags $kind 1
    }
  }
  dict set tree_flags $root $flags
  return $flags
}

# the net that a cell drives, or that a buffer sits on, traced to the head
# of its chain
proc cell_root {inst} {
  if {[master_kind [$inst getMaster]] eq "buffer"} {
    set iterm [signal_iterm $inst in]
  } else {
    set iterm [signal_iterm $inst out]
  }
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [root_net [$iterm getNet]]
}

# classes, first match wins
set class_order {clock scan_en test_mode clock_gate_enable engine_pin over_engine port sram_pin over_sram others}
set rows {}
set reasons {}
set unattached {}
set others_named {}
set cell_marks {}
foreach inst $added {
  set reason [reason_of $inst]
  if {$reason eq "other"} {
    lappend others_named [$inst getName]
  }
  set root [cell_root $inst]
  if {$root eq ""} {
    lappend unattached [$inst getName]
    set flags {}
  } else {
    set flags [flags_of $root]
  }
  set class others
  foreach candidate $class_order {
    if {[dict exists $flags $candidate]} {
      set class $candidate
      break
    }
  }
  dict lappend rows [list $reason $class] [$inst getName]
  dict lappend reasons $reason [$inst getName]

  # the cell's own nets over an engine, beside its whole tree
  set own 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" &&
        "over_engine" in [over_macros [$iterm getNet]]} {
      set own 1
    }
  }
  set marks [list [dict exists $flags engine_pin] [dict exists $flags over_engine] $own [dict exists $flags port] \
    [dict exists $flags sram_pin] [dict exists $flags over_sram]]
  dict set cell_marks [$inst getName] $marks
}
# area and power of each cell
set area {}
foreach inst $added {
  set master [$inst getMaster]
  dict set area [string map {\\ {}} [$inst getName]] [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
}
# sign-off's power of each instance at the sustained workload, where it is
# given, else the timer's at the typical corner with the default activity
set power {}
if {[info exists ::env(INSTANCE_POWER)]} {
  set activity "at the sustained workload, from [file tail $::env(INSTANCE_POWER)] of sign-off's power check"
  set wanted {}
  foreach inst $added {
    dict set wanted [string map {\\ {}} [$inst getName]] 1
  }
  set file [open $::env(INSTANCE_POWER)]
  gets $file header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "unexpected header in $::env(INSTANCE_POWER): $header"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage total
    set name [string map {\\ {}} $name]
    if {[dict exists $wanted $name]} {
      dict set power $name [list $leakage $total]
    }
  }
  close $file
} else {
  set activity "at the typical corner with the default activity"
  with_output_to_variable text {
    report_power -instances [get_cells [lmap inst $added {$inst getName}]] -scene typical -digits 6
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
      dict set power [string map {\\ {}} $name] [list $leakage $total]
    }
  }
}
if {[dict size $power] != [llength $added]} {
  error "power reported for [dict size $power] of [llength $added] added cells"
}

proc sums {names} {
  global area power
  set sums {0.0 0.0 0.0}
  foreach name $names {
    set name [string map {\\ {}} $name]
    lassign [dict get $power $name] leakage total
    set sums [lmap sum $sums value [list [dict get $area $name] $leakage $total] {expr {$sum + $value}}]
  }
  return $sums
}

proc row {label class names} {
  lassign [sums $names] size leakage total
  return [format "%-14s %-18s %7d %10.2f %12.3f %12.3f" $label $class [llength $names] $size \
    [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}

# table by reason and class
set reason_order {load_slew rebuffer hold max_length max_cap fanout split wire input output remap clone
  clock_tree clock_leaf clock_memory clock_engine port_buffer scan_out tie other}
set lines {}
lappend lines "cells added after synthesis to $level at 11_final, power $activity"
lappend lines [format "%-14s %-18s %7s %10s %12s %12s" reason class cells area_um2 leakage_uW total_uW]
foreach reason $reason_order {
  if {![dict exists $reasons $reason]} {
    continue
  }
  lappend lines [row $reason all [dict get $reasons $reason]]
  foreach class $class_order {
    if {[dict exists $rows [list $reason $class]]} {
      lappend lines [row "" $class [dict get $rows [list $reason $class]]]
    }
  }
}

# totals by class
lappend lines ""
lappend lines [format "%-14s %-18s %7s %10s %12s %12s" "" class cells area_um2 leakage_uW total_uW]
set everything {}
foreach class $class_order {
  set names {}
  foreach reason $reason_order {
    if {[dict exists $rows [list $reason $class]]} {
      lappend names {*}[dict get $rows [list $reason $class]]
    }
  }
  lappend lines [row "" $class $names]
  lappend everything {*}$names
}
lappend lines [row total "" $everything]

# engine pins, wires over an engine and ports by reason, where a cell may
# count in more than one column
lappend lines ""
lappend lines "cells by what their tree touches, a cell may count in several columns"
lappend lines [format "%-14s %7s %10s %11s %8s %7s %7s %7s %8s %9s" reason cells engine_pin over_engine own_over \
  port any_of_3 none sram_pin over_sram]
foreach reason $reason_order {
  if {![dict exists $reasons $reason]} {
    continue
  }
  set counts {0 0 0 0 0 0 0 0}
  foreach name [dict get $reasons $reason] {
    lassign [dict get $cell_marks $name] pin over own port sram over_sram
    set any [expr {$pin || $over || $port}]
    set values [list $pin $over $own $port $any [expr {!$any}] $sram $over_sram]
    set counts [lmap count $counts value $values {expr {$count + $value}}]
  }
  lappend lines [format "%-14s %7d %10d %11d %8d %7d %7d %7d %8d %9d" $reason \
    [llength [dict get $reasons $reason]] {*}$counts]
}

# level totals for reference
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && ![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  }
}
lassign [sums $everything] added_area
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]

lappend lines ""
lappend lines "synthesized cells: [array size synthesized], kept [expr {$kept}], removed or replaced $removed"
lappend lines "added cells: [llength $added], of which buffers and inverters $buffers"
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}
lappend lines [format "spare cells, apart from the added cells: %d, %.1f um2" [llength $spares] $spare_area]
lappend lines [format "standard cell area: %.1f um2, added cells %.1f um2" $cell_area $added_area]
lappend lines "wires over a macro: routed shapes inside its outline less [expr {$over_margin / $unit}] um,\
 pin boxes for $nets_by_pins nets without wires"
if {[llength $others_named] > 0} {
  lappend lines "cells of no known reason: [lrange $others_named 0 9]"
}
lappend lines [format "worst setup slack at slow: %.1f ps" $setup]
lappend lines [format "worst hold slack at fast: %.1f ps" $hold]
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {[llength $unattached] > 0} {
  error "[llength $unattached] added cells drive no net: [lrange $unattached 0 9]"
}
stage_time buffer_classes $start
