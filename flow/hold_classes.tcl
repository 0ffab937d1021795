source flow/common.tcl
set start [clock milliseconds]
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "11_final"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/hold_classes.txt"}]

# power is read at the typical corner, with the default activity
load_stage $stage {slow fast typical}
if {$stage eq "11_final"} {
  read_scene_parasitics $build/final.spef {slow fast typical}
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# hold buffers
# the whole name is matched, because registers of the register port such
# as hold_wdata also contain the word
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds $inst
  }
}
if {[llength $holds] == 0} {
  error "no hold buffer in $build/$stage.odb"
}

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
    } elseif {[$master isSequential]} {
      dict set master_kinds $name register
    } else {
      dict set master_kinds $name logic
    }
  }
  return [dict get $master_kinds $name]
}

# the pins and ports at the end of each buffer chain
# inverters are followed too, because the SRAM write data come from the
# inverted outputs of the scan flops, and a hold buffer often sits ahead of
# that inverter
set net_ends {}
proc chain_ends {net} {
  global net_ends
  if {[dict exists $net_ends $net]} {
    return [dict get $net_ends $net]
  }
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[master_kind [$inst getMaster]] eq "buffer"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[chain_ends [$output getNet]]
        }
      }
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend ends $bterm
    }
  }
  dict set net_ends $net $ends
  return $ends
}

# clock domains of the registers that capture at an instance
# timing pin of a database pin or port
proc timing_pin {term} {
  if {[string match *dbBTerm* $term]} {
    set pins [get_ports -quiet [$term getName]]
  } else {
    set pins [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
  if {[llength $pins] != 1} {
    error "no timing pin for [$term getName]"
  }
  return $pins
}

set capture_clocks {}
proc capture_domains {inst} {
  global capture_clocks
  if {![dict exists $capture_clocks $inst]} {
    set clocks {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [get_property [timing_pin $iterm] is_register_clock]} {
        foreach clock [get_property [timing_pin $iterm] clocks] {
          lappend clocks [get_name $clock]
        }
      }
    }
    dict set capture_clocks $inst [lsort -unique $clocks]
  }
  return [dict get $capture_clocks $inst]
}

proc pin_group {master pin} {
  if {[string match fakeram_* $master]} {
    set groups {addr_in address wd_in {write data} w_mask_in mask we_in enables ce_in enables}
  } else {
    set groups {tbl_way address tbl_bucket address tbl_entry address tbl_stash address tbl_wdata {write data}
      req_valid enables tbl_valid enables tbl_write enables res_read enables req_* request rst_n reset
      scan_* scan test_mode scan}
  }
  regsub {\[[0-9]+\]$} $pin {} base
  foreach {pattern group} $groups {
    if {[string match $pattern $base]} {
      return $group
    }
  }
  return other
}

# one end of a chain as {rank class group}, lower ranks first. a chain
# crosses when its launch and capture clocks differ, or when it ends on the
# first stage of a synchronizer
proc end_class {end launch} {
  if {[string match *dbBTerm* $end]} {
    return {4 others {}}
  }
  set inst [$end getInst]
  set master [[$inst getMaster] getName]
  set pin [[$end getMTerm] getName]
  if {[string match fakeram_* $master]} {
    return [list 0 sram [pin_group $master $pin]]
  }
  if {$master eq "ilm_engine"} {
    return [list 1 engine [pin_group $master $pin]]
  }
  set kind [master_kind [$inst getMaster]]
  if {$kind eq "none" || [get_property [timing_pin $end] is_register_clock]} {
    return {9 unclassified {}}
  }
  if {$kind eq "register" && $pin eq "SI"} {
    return {2 scan {}}
  }
  if {$kind eq "register"} {
    set capture [capture_domains $inst]
    if {[regexp {(^|\.)stage1(\$|$)} [$inst getName]] ||
        ([llength $launch] > 0 && [llength $capture] > 0 && $launch ne $capture)} {
      return {3 crossing {}}
    }
  }
  return {4 others {}}
}

# classes
set rows {}
foreach key {{0 sram} {1 engine} {2 scan} {3 crossing} {4 others}} {
  dict set rows $key {}
}
set unclassified {}
foreach inst $holds {
  set output [$inst findITerm Y]
  set launch [lsort -unique [lmap clock [get_property [timing_pin $output] clock_domains] {get_name $clock}]]
  set best {9 unclassified {}}
  set groups {}
  foreach end [chain_ends [$output getNet]] {
    set class [end_class $end $launch]
    if {[lindex $class 0] < [lindex $best 0]} {
      set best $class
      set groups {}
    }
    if {[lindex $class 0] == [lindex $best 0]} {
      lappend groups [lindex $class 2]
    }
  }
  lassign $best rank class
  if {$class eq "unclassified"} {
    lappend unclassified [$inst getName]
  }
  set group {}
  foreach candidate {address {write data} mask enables request reset scan other} {
    if {$candidate in $groups} {
      set group $candidate
      break
    }
  }
  dict lappend rows [list $rank $class] [$inst getName]
  if {$group ne {}} {
    dict lappend rows [list $rank $class $group] [$inst getName]
  }
}

# area and power of each buffer
set area {}
foreach inst $holds {
  set master [$inst getMaster]
  dict set area [$inst getName] [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
}
with_output_to_variable text {
  report_power -instances [get_cells [lmap inst $holds {$inst getName}]] -scene typical -digits 4
}
set power {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+(hold[0-9]+)\s*$} $line -> internal switching leakage name]} {
    dict set power $name [list $internal $switching $leakage]
  }
}
if {[dict size $power] != [llength $holds]} {
  error "power reported for [dict size $power] of [llength $holds] hold buffers"
}

# level totals for reference
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set size [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]

# table
set lines {}
lappend lines "hold buffers of $level at $stage, power at the typical corner with the default activity"
lappend lines [format "%-13s %-11s %8s %10s %12s %12s %12s" class group buffers area_um2 leakage_uW internal_uW switching_uW]
set totals {0 0.0 0.0 0.0 0.0}
foreach key [lsort -index 0 -integer [lsort [dict keys $rows]]] {
  set names [dict get $rows $key]
  set sums {0.0 0.0 0.0 0.0}
  foreach name $names {
    lassign [dict get $power $name] internal switching leakage
    set sums [lmap sum $sums value [list [dict get $area $name] $leakage $internal $switching] {expr {$sum + $value}}]
  }
  lassign $sums size leakage internal switching
  set group [expr {[llength $key] > 2 ? [lindex $key 2] : "all"}]
  set label [expr {$group eq "all" ? [lindex $key 1] : ""}]
  lappend lines [format "%-13s %-11s %8d %10.2f %12.3f %12.3f %12.3f" $label $group [llength $names] \
    $size [expr {$leakage * 1e6}] [expr {$internal * 1e6}] [expr {$switching * 1e6}]]
  if {$group eq "all"} {
    set totals [lmap total $totals value [list [llength $names] $size $leakage $internal $switching] {expr {$total + $value}}]
  }
}
lassign $totals count size leakage internal switching
lappend lines [format "%-13s %-11s %8d %10.2f %12.3f %12.3f %12.3f" total "" $count $size \
  [expr {$leakage * 1e6}] [expr {$internal * 1e6}] [expr {$switching * 1e6}]]
lappend lines ""
lappend lines "hold buffers: [llength $holds]"
lappend lines [format "cell area: %.1f um2 (standard cells %.1f, macros %.1f)" \
  [expr {$cell_area + $macro_area}] $cell_area $macro_area]
lappend lines [format "worst setup slack at slow: %.1f ps" $setup]
lappend lines [format "worst hold slack at fast: %.1f ps" $hold]
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {[llength $unclassified] > 0} {
  error "[llength $unclassified] hold buffers end on no known pin: [lrange $unclassified 0 9]"
}
stage_time hold_classes $start
