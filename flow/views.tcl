# one corner a session, because with several loaded every view gets the
# slow corner's clock-to-output
source flow/common.tcl
set start [clock milliseconds]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "11_final"}]

read_physical
read_timing $corner
read_db $build/$stage.odb

# the model must not count the SDC's input driver into its arcs, since the
# top drives these pins from its own cells, so a run-time copy of the
# constraints leaves the driving cells out. it also leaves scan_en free,
# so that the model has the enable's arcs, which the top times in shift
set source [open $sdc_file]
set copy [open $build/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line] && ![regexp {^\s*set_case_analysis .*scan_en} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set sdc_file $build/views_$corner.sdc
set shift_sdc_file ""
set ::clock_tree_built [expr {[scan $stage %d] >= 7}]
read_constraints
if {$stage eq "11_final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner_tag($corner) $build/${level}_$corner_tag($corner).lib
if {$corner eq "slow"} {
  # the abstract keeps the block's own shapes within 1 um of its edge and
  # closes the rest. with every layer closed over the whole engine, the
  # top's vias onto the M5 pins at the band edge landed their M6 in the
  # obstruction, which gave about 1,000 shorts in the first routed top
  write_abstract_lef -edge_detail 1.0 $build/$level.lef
}

# mean clock latency of the registers
# the view gives only the shortest and longest tree path, and the top
# aims the mean of the engine's registers at the mean of its own
if {$corner eq "slow"} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no register found for the mean clock latency"
  }
  set file [open $build/${level}_SS.latency w]
  puts $file [format "%.2f %d" [expr {$sum / $count}] $count]
  close $file
  puts [format "mean register clock latency %.1f ps over %d registers" [expr {$sum / $count}] $count]
}

# the abstract states no symmetry, which would allow only R0, and the
# south row of engines is placed mirrored about x
if {$corner eq "slow" && $level eq "ilm_engine"} {
  set lef [open $build/ilm_engine.lef]
  set text [read $lef]
  close $lef
  set lef [open $build/ilm_engine.lef w]
  puts -nonewline $lef [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
  close $lef
}
stage_time "views $corner" $start
