source flow/common.tcl
set start [clock milliseconds]
set step $::env(STEP)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set project_sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
set handoff_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$out_dir/$level.$mode.$corner_tag($corner).sdc"}]
file mkdir $out_dir

# final database, views and parasitics
# the parasitics are read ahead of the constraints, so that the budgets
# count from the routed tree as sign-off counts them, and again after,
# because a set_load that follows an arrival query is not timed until then
read_physical
read_timing $corner
read_db $build/11_final.odb
read_spef $build/final.spef
set ::clock_tree_built 1

# clock arrival at the registers, midway between early and late, as
# at_mean_arrival counts it, leaving out memories and clock gates, which
# are no sinks of the tree
proc arrival {pin rise} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0 - $rise}]
}

proc register_latency {clock} {
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    lappend arrivals [list [arrival $pin $rise] [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    error "no register found on $clock"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set signoff_mean [mean_clock_arrival $clock]
  if {abs($mean - $signoff_mean) > 0.05} {
    error [format "mean arrival of %s is %.2f ps here and %.2f ps by mean_clock_arrival" $clock $mean $signoff_mean]
  }
  set reference [get_full_name [lindex [at_mean_arrival $clock] 3]]
  return [dict create mean $mean min [lindex $arrivals 0 0] max [lindex $arrivals end 0] \
    registers [llength $arrivals] reference $reference latest [lindex $arrivals end 1]]
}

proc write_latency {file clocks} {
  set channel [open $file w]
  puts $channel "clock mean_ps min_ps max_ps registers reference_pin latest_pin"
  dict for {clock figures} $clocks {
    puts $channel [format "%s %.3f %.3f %.3f %d %s %s" $clock {*}[dict values $figures]]
  }
  close $channel
}

# clocks whose budgets the project's constraints count from the mean arrival
proc budget_clocks {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set clocks {}
  foreach {line variable clock} [regexp -all -line -inline {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    dict set clocks $variable $clock
  }
  return $clocks
}

# register arrivals and the reference pins of at_mean_arrival
if {$step eq "sdc"} {
  set sdc_file $project_sdc
  set shift_sdc_file ""
  read_constraints
  read_spef $build/final.spef

  set clocks {}
  foreach clock [lsort -unique [dict values [budget_clocks $project_sdc]]] {
    dict set clocks $clock [register_latency $clock]
  }
  write_latency $out_dir/$level.$mode.$corner_tag($corner).latency $clocks
  dict for {clock figures} $clocks {
    puts [format "%s %s at %s: mean %.1f ps, %.1f to %.1f ps over %d registers, reference %s" \
      $level $clock $corner_tag($corner) [dict get $figures mean] [dict get $figures min] \
      [dict get $figures max] [dict get $figures registers] [dict get $figures reference]]
  }

  # self-contained constraints
  # every budget that at_mean_arrival counted from the mean arrival gets the
  # reference pin that it picks at this corner, since sign-off times one
  # corner a session, and each clock gets its insertion at this corner. a
  # single pin for both corners would differ in its shared clock path, whose
  # pessimism removal moved output setup at FF by 8 ps in the engine
  set replacements {}
  set notes {}
  dict for {variable clock} [budget_clocks $project_sdc] {
    set figures [dict get $clocks $clock]
    set reference [dict get $figures reference]
    set pins [get_pins -quiet $reference]
    if {[llength $pins] != 1} {
      error "reference pin $reference of $clock matches [llength $pins] pins"
    }
    dict set notes $clock [list \
      [format "# register insertion at %s, mean %.1f ps, %.1f to %.1f ps over %d registers" \
        $corner_tag($corner) [dict get $figures mean] [dict get $figures min] [dict get $figures max] \
        [dict get $figures registers]]]
    lappend replacements "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$reference}\]"
  }

  set source [open $project_sdc]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source
  set text [list "# generated by flow/handoff.tcl from $project_sdc and the final layout at $corner_tag($corner)"]
  foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      lappend text \
        "# each budget counts from the clock pin of the register nearest that mean" \
        "# at $corner_tag($corner) in the final layout. the chip's tree must reach it at" \
        "# the insertion given with the clock"
      continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
      continue
    }
    if {[regexp {^\s*create_clock\s.*-name\s+(\w+)} $line -> clock] && [dict exists $notes $clock]} {
      lappend text {*}[dict get $notes $clock]
    }
    lappend text [string map $replacements $line]
  }
  set text [join $text "\n"]
  if {[regexp -line {^.*(at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$).*$} $text found]} {
    error "the hand-off constraints still need sign-off's procedures: $found"
  }
  set file [open $handoff_sdc w]
  puts $file $text
  close $file
  puts "wrote $handoff_sdc"
}

# check of the hand-off constraints
# both sets are timed in one session at the corner of the hand-off file,
# each in a mode and scene of its own. the worst slack of each port group
# must agree, and each reference pin must be the one that the project's
# constraints pick
proc port_slacks {scene} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set worst {}
  foreach {direction ports point} [list inputs [all_inputs] -from outputs [all_outputs] -to] {
    foreach port $ports {
      if {[get_full_name $port] in $sources} {
        continue
      }
      foreach {check delay} {setup max hold min} {
        set clock_property [expr {$direction eq "inputs" ? "startpoint_clock" : "endpoint_clock"}]
        foreach end [find_timing_paths $point $port -path_delay $delay -scenes $scene -group_path_count 1] {
          set clock [get_property $end $clock_property]
          if {$clock eq "NULL" || $clock eq ""} {
            continue
          }
          set key [list [get_name $clock] $direction $check]
          set slack [get_property $end slack]
          if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
          }
        }
      }
    }
  }
  return $worst
}

if {$step eq "check"} {
  set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$out_dir/$level.$mode.$corner_tag($corner).check.txt"}]
  set tolerance 0.1
  set libraries [liberty_files $corner]
  if {$level eq "ilm_top"} {
    lappend libraries $engine_build/ilm_engine_$corner_tag($corner).lib
  }

  set_mode project
  read_sdc $project_sdc
  set_propagated_clock [all_clocks]
  set project_pins {}
  foreach clock [lsort -unique [dict values [budget_clocks $project_sdc]]] {
    dict set project_pins $clock [get_full_name [lindex [at_mean_arrival $clock] 3]]
  }

  # the hand-off constraints are read with sign-off's procedures gone, so
  # that any call left in them stops the session
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] ne ""} {
      rename ::$command {}
    }
  }
  set_mode handoff
  read_sdc $handoff_sdc
  set_propagated_clock [all_clocks]

  define_scene project_$corner -mode project -liberty $libraries
  define_scene handoff_$corner -mode handoff -liberty $libraries
  read_spef -corner project_$corner $build/final.spef
  read_spef -corner handoff_$corner $build/final.spef

  set_mode project
  set project [port_slacks project_$corner]
  set_mode handoff
  set handoff [port_slacks handoff_$corner]

  # the hand-off's reference pin of each clock
  set channel [open $handoff_sdc]
  set text [read $channel]
  close $channel
  set failed 0
  set lines [list "$level $mode at $corner_tag($corner): $project_sdc against $handoff_sdc"]
  dict for {clock pin} $project_pins {
    set pattern [format {^\s*set_(?:input|output)_delay\s+-clock\s+%s\s+-reference_pin\s+\[get_pins \{([^\}]+)\}\]} $clock]
    set references [lsort -unique [lmap {match reference} [regexp -all -line -inline $pattern $text] {set reference}]]
    if {$references eq {}} {
      lappend lines "FAIL   $clock budgets name no reference pin, where the project's constraints pick $pin"
      incr failed
    } elseif {$references ne [list $pin]} {
      lappend lines "FAIL   $clock budgets count from [join $references ", "], where the project's constraints pick $pin"
      incr failed
    } else {
      lappend lines "$clock: reference $pin"
    }
  }
  lappend lines [format "%-6s %-24s %-6s %10s %10s %8s" result group check project handoff diff]
  foreach key [lsort -unique [concat [dict keys $project] [dict keys $handoff]]] {
    lassign $key clock direction check
    set group "$clock $direction"
    if {![dict exists $project $key] || ![dict exists $handoff $key]} {
      set side [expr {[dict exists $project $key] ? "hand-off" : "project"}]
      lappend lines [format "FAIL   %-24s %-6s has no timed path with the %s constraints" $group $check $side]
      incr failed
      continue
    }
    set before [dict get $project $key]
    set after [dict get $handoff $key]
    set diff [expr {$after - $before}]
    set verdict [expr {abs($diff) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    lappend lines [format "%-6s %-24s %-6s %10.2f %10.2f %8.2f" $verdict $group $check $before $after $diff]
  }
  if {[dict size $project] == 0} {
    lappend lines "FAIL   no port path is timed"
    incr failed
  }
  if {[regexp -line {^[^#]*(sdc\.tcl|at_mean_arrival|mean_clock_arrival).*$} $text found]} {
    lappend lines "FAIL   the hand-off constraints still use sign-off's procedures: [string trim $found]"
    incr failed
  }
  if {$failed} {
    lappend lines "FAIL $level $mode hand-off constraints, failed checks: $failed"
  } else {
    lappend lines "PASS $level $mode hand-off constraints time every port group as the project's, within $tolerance ps"
  }
  set file [open $report_file w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}

stage_time "handoff $step $level $mode $corner_tag($corner)" $start
if {$step eq "check" && $failed} {
  exit 1
}
