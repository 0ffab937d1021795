source flow/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc [expr {[info exists ::env(HIER_SDC)] ? $::env(HIER_SDC) : ($mode eq "func" ? $sdc_file : $shift_sdc_file)}]
set report_file $::env(REPORT)
set top_netlist [expr {[info exists ::env(HIER_NETLIST)] ? $::env(HIER_NETLIST) : "$build/final.v"}]

# limits of the specification
set insertion_limit 595.0
set skew_limit 100.0
set slvt_limit 25.0

# both levels' routed netlists, linked flat
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_verilog $engine_build/final.v
read_verilog $top_netlist
link_design -hier ilm_top

# constraints as the top's sign-off reads them, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the bucket SRAMs inside the engines have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# each level's own extraction, an engine's once for each copy
read_spef $build/final.spef
set engines {}
foreach inst [get_cells -hierarchical u_engine*] {
  set name [get_full_name $inst]
  if {[regexp {^u_engine[0-3]$} $name]} {
    lappend engines $name
  }
}
if {[llength $engines] != 4} {
  error "found engines [lsort $engines], not four"
}
foreach engine [lsort $engines] {
  read_spef -path $engine $engine_build/final.spef
}

set results {}
proc result {name value limit pass} {
  global results
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  lappend results [format "%s %s %s %s" $verdict $name $value $limit]
  puts [format "%s %-28s %10s  limit %s" $verdict $name $value $limit]
}

# flat setup and hold
proc worst {kind} {
  with_output_to_variable text {report_worst_slack -$kind -digits 2}
  if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack]} {
    error "no $kind slack reported"
  }
  return $slack
}
set setup [worst max]
set hold [worst min]
result setup_slack_ps [format %.1f $setup] ">=0" [expr {$setup >= 0}]
result hold_slack_ps [format %.1f $hold] ">=0" [expr {$hold >= 0}]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# clock arrival at every register of both levels
# the memories are clocked one buffer level ahead of their registers on
# purpose, so they are listed apart and left out of the skew
proc arrivals {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"core_clk" ni $clocks} {
    return {}
  }
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

set registers {}
set memories {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
    lappend registers $pin
  }
}
foreach pin [get_pins -hierarchical */clk] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend memories $pin
  }
}

proc spread {pins} {
  set early_low inf
  set early_high -inf
  set late_low inf
  set late_high -inf
  set high_pin ""
  set low_pin ""
  set count 0
  foreach pin $pins {
    set pair [arrivals $pin]
    if {$pair eq {}} {
      continue
    }
    lassign $pair early late
    set early_low [expr {min($early_low, $early)}]
    set early_high [expr {max($early_high, $early)}]
    if {$late > $late_high} {
      set late_high $late
      set high_pin [get_full_name $pin]
    }
    if {$late < $late_low} {
      set late_low $late
      set low_pin [get_full_name $pin]
    }
    incr count
  }
  return [list $count $early_low $early_high $late_low $late_high $low_pin $high_pin]
}

lassign [spread $registers] count early_low early_high late_low late_high low_pin high_pin
puts [format "core_clk registers: %d, early %.1f to %.1f ps, late %.1f to %.1f ps" \
  $count $early_low $early_high $late_low $late_high]
puts "earliest (late view): $low_pin"
puts "latest (late view): $high_pin"
if {$count == 0} {
  error "no register clocked by core_clk found"
}
set skew [expr {max($late_high - $late_low, $early_high - $early_low)}]
result insertion_ps [format %.1f $late_high] "<=$insertion_limit" [expr {$late_high <= $insertion_limit}]
result skew_ps [format %.1f $skew] "<=$skew_limit" [expr {$skew <= $skew_limit}]
lassign [spread $memories] count early_low early_high late_low late_high
puts [format "core_clk memories: %d, late %.1f to %.1f ps" $count $late_low $late_high]

# mean late arrival of each level's registers, against the mean of all,
# which is the reference of the port budgets in the flat analysis
set sums {}
foreach pin $registers {
  set pair [arrivals $pin]
  if {$pair eq {}} {
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_engine[0-3])/} $name -> engine] ? $engine : "top"}]
  dict incr counts $group
  dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + [lindex $pair 1] : [lindex $pair 1]}]
}
set all_sum 0.0
set all_count 0
foreach group [lsort [dict keys $sums]] {
  set all_sum [expr {$all_sum + [dict get $sums $group]}]
  incr all_count [dict get $counts $group]
  puts [format "mean late arrival, %s: %.1f ps over %d registers" $group \
    [expr {[dict get $sums $group] / [dict get $counts $group]}] [dict get $counts $group]]
}
puts [format "mean late arrival, all: %.1f ps" [expr {$all_sum / $all_count}]]

# threshold flavours of all cells, every engine counted
set cells 0
set slvt 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
puts "standard cells: $cells, SLVT $slvt"
result slvt_share_pct [format %.1f $share] "<=$slvt_limit" [expr {$cells > 0 && $share <= $slvt_limit}]

set file [open $report_file w]
puts $file "corner $corner mode $mode"
puts $file [join $results \n]
close $file

set failed [llength [lsearch -all $results FAIL*]]
if {$failed > 0} {
  puts "hierarchy check $corner $mode: FAIL ($failed)"
  exit 1
}
puts "hierarchy check $corner $mode: PASS"
