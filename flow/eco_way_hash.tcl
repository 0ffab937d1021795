source flow/common.tcl
set start [clock milliseconds]

# the routed engine of release 1.1, before fill, so that the floorplan's
# blockages of the bottom row still hold
set base $::env(BASE_DIR)
set ::clock_tree_built 1
read_physical
read_timing {slow fast}
read_db $base/9_drt.odb
read_constraints
define_shift_scenes {slow fast}
set_dont_use $dont_use
repair_scope_to_limits
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set block [ord::get_db_block]
set db [ord::get_db]
source $build/cones.tcl
set old_insts [$block getInsts]
set status {}
foreach inst $old_insts {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# old cones
# a cell goes only where every load of it lies in the cones, so logic that
# the cones share with other paths stays in place
set touched {}
set gained {}
set lost_at {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO cell $name is not in the database"
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
      dict lappend lost_at [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::dbInst_destroy $inst
}
foreach root $eco_roots {
  lassign $root name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
    dict set gained [$net getName] 1
    $iterm disconnect
  }
}

# new cones, joined at the registers' nets
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for ECO cell $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
    dict set gained $net_name 1
  }
  lappend new_insts $inst
}
foreach root $eco_roots {
  lassign $root name pin net_name
  [[$block findInst $name] findITerm $pin] connect [$block findNet $net_name]
}
global_connect

# nets left without pins
set emptied 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $net_name
    incr emptied
  }
}
# nets that only lost loads and are wired within 1 um of the edges keep
# their wires, since the abstract shows that band as it is and a new route
# would change it. the removed cells' places on them stay free, so that no
# new cell meets the ends that are left
set die [$block getDieArea]
set band [microns 1.0]
set kept_wires {}
set stub_blockages {}
foreach net_name [dict keys $touched] {
  if {[dict exists $gained $net_name]} {
    continue
  }
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMin] < [$die xMin] + $band || [$box yMin] < [$die yMin] + $band
      || [$box xMax] > [$die xMax] - $band || [$box yMax] > [$die yMax] - $band} {
    dict set kept_wires $net_name 1
    dict unset touched $net_name
    foreach box [dict get $lost_at $net_name] {
      lappend stub_blockages [odb::dbBlockage_create $block {*}$box]
    }
  }
}
puts "ECO: [dict size $kept_wires] nets that only lost loads keep their wires in the edge band: [dict keys $kept_wires]"
puts "ECO: removed [llength $eco_removed] cells and $emptied nets, added [llength $new_insts] cells and [llength $eco_new_nets] nets"

# start places
# each new cell starts at the mean of the pins that it connects, the new
# cells' own places found by a few rounds of averaging, and the detailed
# placer then takes the nearest free sites
proc pin_centre {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
array set place_x {}
array set place_y {}
foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $new_names $other_name]} {
          if {![info exists place_x($other_name)]} {
            continue
          }
          set sum_x [expr {$sum_x + $place_x($other_name)}]
          set sum_y [expr {$sum_y + $place_y($other_name)}]
        } else {
          lassign [pin_centre $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        incr count
      }
    }
    if {$count > 0} {
      set place_x([$inst getName]) [expr {$sum_x / $count}]
      set place_y([$inst getName]) [expr {$sum_y / $count}]
    }
  }
}
foreach inst $new_insts {
  set name [$inst getName]
  if {![info exists place_x($name)]} {
    error "ECO cell $name has no placed neighbour"
  }
  $inst setLocation [expr {int($place_x($name))}] [expr {int($place_y($name))}]
  $inst setPlacementStatus PLACED
}

# only the new cells move
# every cell of release 1.1 is locked. the bottom row keeps its blockage
# until fill, and no new cell may enter the band within 1 um of the other
# edges, which the abstract leaves open; a blockage there would cover the
# end caps and cells already placed, so the band is checked instead
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

proc place_new_cells {} {
  global block die band new_names
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] + $band || [$box xMax] > [$die xMax] - $band || [$box yMax] > [$die yMax] - $band} {
      error "ECO cell [$inst getName] lies in the edge band"
    }
  }
}
place_new_cells

# timing repair on the changed paths only
# every other cell and net is untouchable, so repair can size and buffer
# the new cones and the register nets that they join
proc protect_old {block names nets} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $nets [$net getName]]} {
      lappend others [$net getName]
    }
  }
  return [list $cells $others]
}
lassign [protect_old $block $new_names $touched] protected_cells protected_nets
set_dont_touch [get_cells $protected_cells]
set_dont_touch [get_nets $protected_nets]
puts "ECO: [llength $protected_cells] cells and [llength $protected_nets] nets kept out of repair"

foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/9_eco.congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin

# buffers that the repair added join the new cells
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" && ![dict exists $new_names [$inst getName]] && ![dict exists $status [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}
place_new_cells
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    set changed 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_names [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
    if {$changed} {
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental -congestion_report_file $build/9_eco.congestion.rpt

# detailed route of the changed nets
detailed_route -output_drc $build/9_eco.drc.rpt -droute_end_iter 64 -verbose 1
set violations [finish_detailed_route]
puts "router violations left: $violations"

repair_on_routed_wires $hold_margin $platform/rcx_patterns.rules
set violations [finish_detailed_route]
puts "router violations left after the repair: $violations"

# the release's own placement status again, and the stubs' blockages off
foreach blockage $stub_blockages {
  odb::dbBlockage_destroy $blockage
}
unset_dont_touch [get_cells $protected_cells]
unset_dont_touch [get_nets $protected_nets]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}

# the changes
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} {
    incr added
  }
}
puts "ECO: cells removed [llength $eco_removed], cells added $added, nets rerouted [dict size $touched]"

extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

save_stage 9_drt
stage_time 9_eco $start
