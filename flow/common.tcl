set level $::env(LEVEL)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set engine_build [expr {[info exists ::env(ENGINE_DIR)] ? $::env(ENGINE_DIR) : "build/ilm_engine"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$level.func.sdc"}]
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/$level.shift.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads

# steps that need the router's own commands
source tools/layout_steps.tcl

# kit files read in place
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeram_256x128 fakeram_256x64}
set site asap7sc7p5t
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# hold margin of every repair
# the routed extraction of each level read hold within about 3 ps of sign-off at
# the fast corner, and a block's paths read 4 to 6 ps worse inside the flat
# top than alone, so the engine keeps 6 ps and the top 3 ps
set hold_margin [dict get {ilm_engine 6 ilm_top 3} $level]

# setup slack that repair aims for
# the engine's worst paths, from the reset and the other inputs at 40% of
# the period, kept about 125 ps in the layout of release 1.0, where the
# cures against switching neighbours sharpened their edges as a side
# effect. without the cures the repair stopped at its 5 ps margin and left
# them 20 ps slower, so the engine's repair aims at that slack itself
set setup_margin [dict get {ilm_engine 125 ilm_top 5} $level]
# setup slack that the repair on routed wires aims for
# the top's release 2.0 goal is +43.7 ps at sign-off. its first layout with
# spares and decap left +40.2 ps in the flow, which read about 4 ps under
# sign-off in release 1.2, so the repair aims at +50 ps. the engine's
# routed paths keep over 150 ps and need no aim
set routed_setup_margin [dict get {ilm_engine 0 ilm_top 50} $level]
set top_layer [dict get {ilm_engine M6 ilm_top M7} $level]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*DC*}
set filler_masters [lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]
set filler_masters [concat {*}$filler_masters]

# decap cells of each flavour, largest first (ILM lookup block plan,
# Spare cells and decap), as the filler of each flavour: a gap takes the
# flavour of its row's implant. the kit has no Liberty for them, so no
# timing or power analysis sees them
set decap_masters [concat {*}[lmap size {10 6 4 2 1} { lmap vt {L R SL} { set name DECAPx${size}_ASAP7_75t_$vt } }]]

# corner names follow the kit's library file names
array set corner_tag {slow SS fast FF typical TT}

proc liberty_files {corner} {
  global platform corner_tag sram_masters
  set tag $corner_tag($corner)
  set files {}
  # the kit's later RVT FF release of the simple cells lacks some arcs, and
  # sign-off reads the first release, so the file dates are named
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # the memories have one typical view, read last because the cells set the units
  foreach master $sram_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

proc read_physical {} {
  global tech_lef cell_lefs sram_masters platform level engine_build
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
  if {$level eq "ilm_top"} {
    read_lef $engine_build/ilm_engine.lef
  }
}

# with more than one corner, each library is read for its own corner
proc read_timing {corners} {
  global level engine_build corner_tag
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach lib [liberty_files $corner] {
      read_liberty {*}$options $lib
    }
    if {$level eq "ilm_top"} {
      read_liberty {*}$options $engine_build/ilm_engine_$corner_tag($corner).lib
    }
  }
}

# scan shift is a mode of its own, since scan_en switches only there. its
# scenes are timed beside the functional ones, so that every repair sees
# the enable's tree and the shift paths
proc read_constraints {} {
  global platform sdc_file shift_sdc_file
  set_mode func
  read_sdc $sdc_file
  source $platform/setRC.tcl
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$shift_sdc_file ne ""} {
    set_mode shift
    read_sdc $shift_sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

proc define_shift_scenes {corners} {
  global level engine_build corner_tag shift_sdc_file
  if {$shift_sdc_file eq ""} {
    return
  }
  foreach corner $corners {
    set libraries [liberty_files $corner]
    if {$level eq "ilm_top"} {
      lappend libraries $engine_build/ilm_engine_$corner_tag($corner).lib
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  set_mode func
}

# one routed SPEF, read once for each scene as sign-off reads it, since a
# single read for all scenes left hold at the fast corner a few ps off
proc read_scene_parasitics {file corners} {
  global shift_sdc_file
  foreach corner $corners {
    read_spef -corner $corner $file
    if {$shift_sdc_file ne ""} {
      read_spef -corner shift_$corner $file
    }
  }
}

# the port budgets in the constraints count from the tree's mean arrival
# once it is built, so every stage from the clock tree on reads them so
proc load_stage {stage {corners slow}} {
  global build
  set ::clock_tree_built [expr {[scan $stage %d] >= 7}]
  read_physical
  read_timing $corners
  read_db $build/$stage.odb
  read_constraints
  define_shift_scenes $corners
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

proc stage_time {stage start} {
  puts [format "stage %s took %.1f s" $stage [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# macros are found by master name, never by a fixed list of instances
proc find_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a supply pin cut down to the given boxes on one layer, so that the level
# above feeds the grid only there
proc restrict_supply_pins {net_name layer_name boxes} {
  set block [ord::get_db_block]
  set layer [[$block getDataBase] getTech]
  set layer [$layer findLayer $layer_name]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $bpin $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  }
  $bpin setPlacementStatus FIRM
}

# the pins of each port in the list, bit 0 first, in list order
proc port_pins {ports} {
  set block [ord::get_db_block]
  set names {}
  foreach port $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        dict set bits 0 $name
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $port} {
        dict set bits $index $name
      }
    }
    if {[dict size $bits] == 0} {
      error "port $port not found"
    }
    foreach index [lsort -integer [dict keys $bits]] {
      lappend names [dict get $bits $index]
    }
  }
  return $names
}

# pins spread evenly between two points of one edge, on the layer's tracks
proc place_edge_pins {names edge from to layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer $layer]]
  if {$edge in {bottom top}} {
    set tracks [$grid getGridX]
    set fixed [expr {$edge eq "bottom" ? [$die yMin] : [$die yMax]}]
  } else {
    set tracks [$grid getGridY]
    set fixed [expr {$edge eq "left" ? [$die xMin] : [$die xMax]}]
  }
  if {$from > $to} {
    lassign [list $to $from] from to
    set names [lreverse $names]
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set last -1
  set index 0
  foreach name $names {
    set target [expr {round(($from + $index * $step) * $unit)}]
    set track [lsearch -sorted -integer -bisect $tracks $target]
    if {$track <= $last} {
      set track [expr {$last + 1}]
    }
    if {$track >= [llength $tracks]} {
      error "no track left for pin $name on the $edge edge"
    }
    set last $track
    set along [expr {[lindex $tracks $track] / $unit}]
    set across [expr {$fixed / $unit}]
    if {$edge in {bottom top}} {
      place_pin -pin_name $name -layer $layer -location [list $along $across] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $across $along] -force_to_die_boundary
    }
    incr index
  }
}

# legalization keeps every cell outside a region's group out of its boxes,
# so the buffers that repair and the clock tree add join the region that
# they stand in before each legalization
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "cells joined to regions: $joined"
}

# a scan pin on the north or south edge, whichever is nearer the point.
# over an engine column the top has only M7, so the pin goes there, midway
# between two M7 straps; elsewhere it is on M5, midway between M5 straps
proc edge_taken {name edge_y x} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$bterm getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 / $unit - $edge_y) < 0.5 &&
        abs(([$box xMin] + [$box xMax]) / 2 / $unit - $x) < 0.2} {
      return 1
    }
  }
  return 0
}

proc place_scan_pin {name x y} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set width [expr {[[$block getDieArea] dx] / $unit}]
  set height [expr {[[$block getDieArea] dy] / $unit}]
  set edge [expr {$y > $height / 2 ? "north" : "south"}]
  set edge_y [expr {$edge eq "north" ? $height : 0.0}]
  set layer M5
  set low 5.0
  set high [expr {$width - 5.0}]
  set phase 2.55
  set step 2.7
  foreach inst [find_macros ilm_engine] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $unit}]
    set x1 [expr {[$box xMax] / $unit}]
    if {$x > $x0 - 2.0 && $x < $x1 + 2.0} {
      set layer M7
      set low [expr {$x0 + 6.0}]
      set high [expr {$x1 - 6.0}]
      set phase $x0
      set step 6.0
    }
  }
  set x [expr {min($high, max($low, $x))}]
  set x [expr {$phase + $step * round(($x - $phase) / $step)}]

  # the nearest free track inside the bounds. a pin at a corner is reached
  # by a wire along the other edge, which the router lets run past the die
  set found 0
  for {set try 0} {$try < 400} {incr try} {
    set candidate [expr {$x + ($try % 2 == 0 ? -1 : 1) * (($try + 1) / 2) * $step}]
    if {$candidate >= $low && $candidate <= $high && ![edge_taken $name $edge_y $candidate]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "no free place on the $edge edge for $name"
  }
  set x $candidate
  place_pin -pin_name $name -layer $layer -location [list $x $edge_y] -force_to_die_boundary
  return [list $edge $layer $x]
}
