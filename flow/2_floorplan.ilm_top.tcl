source flow/common.tcl
set start [clock milliseconds]

read_physical
read_timing slow
read_verilog [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/1_synth.v"}]
link_design ilm_top
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set halo 2.0
set supply_period 12.0
set channel 12.0
set column_fill 0.5
set sram_width 16.720
set sram_height 42.000
set sram_gap 1.008
set sram_channel 18.0

# engine size from its abstract
set engine_master [[ord::get_db] findMaster ilm_engine]
set engine_width [expr {[$engine_master getWidth] / 1000.0}]
set engine_height [expr {[$engine_master getHeight] / 1000.0}]
if {fmod($engine_width + $channel, $supply_period) > 1e-6} {
  error "engine pitch [expr {$engine_width + $channel}] um is not a multiple of the $supply_period um supply period"
}

# band height from its wires
# at the busiest cut, beside the channel between the engine columns, the
# band carries the descriptors of pipelines 2 and 3, the outputs of engines
# 0 and 1 and one copy of the table bus on M2, M4 and M6. the clock trunk,
# slot handoff and scan add a tenth. at most 60% of the tracks left after
# the router's 0.25 adjustment are used.
set band_wires [llength [port_pins {desc2_valid desc2_ready desc2_data desc3_valid desc3_ready desc3_data}]]
foreach mterm [$engine_master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getIoType] eq "OUTPUT" && ![regexp {^(req_ready|scan_out)} $name]} {
    incr band_wires 2
  } elseif {[string match tbl_* $name]} {
    incr band_wires
  }
}
set band_wires [expr {round($band_wires * 1.1)}]
set tracks_per_um 0.0
foreach layer_name {M2 M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + 1000.0 / [[$tech findLayer $layer_name] getPitchY]}]
}
set band_min [expr {$band_wires / (0.6 * 0.75 * $tracks_per_um) + 2 * $halo}]

# column widths from the logic they hold
proc cell_area_of {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp $pattern [$inst getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}
set west_area [cell_area_of {^(g_pipe\W*[01]\W+u_ingress|u_core_reset)}]
set east_area [cell_area_of {^(g_pipe\W*[0-3]\W+u_(slot|egress)|u_nexthop|u_reg_front|u_reg_reset)}]
set strip_min [expr {14.0 + 2 * $halo}]

# outline
# the band takes the extra height when the columns make the 2:1 outline
# wider than the engines and the band need
set height [expr {2 * $engine_height + $band_min}]
for {set pass 0} {$pass < 3} {incr pass} {
  set west_width [expr {max($strip_min, $west_area / ($column_fill * $height))}]
  set strip [expr {max($strip_min, $east_area / ($column_fill * $height) / 2)}]
  set east_width [expr {2 * $strip + 2 * $sram_width + $sram_channel}]
  set width [expr {$west_width + 2 * $engine_width + $channel + $east_width}]
  set height [expr {max(2 * $engine_height + $band_min, $width / 2)}]
}
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {2 * $height}]

# engine columns on the M5 pitch and the site grid, so that engine pins
# fall on the top's tracks
set west_width [expr {ceil($west_width / 0.432) * 0.432}]
set band [expr {$height - 2 * $engine_height}]
set east_x [expr {$west_width + 2 * $engine_width + $channel}]
set east_width [expr {$width - $east_x}]
puts [format "band wires %d, band %.2f um (at least %.2f), west column %.2f um, east column %.2f um" \
  $band_wires $band $band_min $west_width $east_width]
puts [format "outline %.2f x %.2f um" $width $height]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# engines
set north_y [expr {$height - $engine_height}]
set engine_place {
  u_engine0 {0 north R0}
  u_engine1 {0 south MX}
  u_engine2 {1 north R0}
  u_engine3 {1 south MX}
}
set found 0
foreach inst [find_macros ilm_engine] {
  lassign [dict get $engine_place [$inst getName]] column row orientation
  set x [expr {$west_width + $column * ($engine_width + $channel)}]
  set y [expr {$row eq "north" ? $height - $engine_height : 0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [microns $halo] [microns $halo] [microns $halo] [microns $halo]
  incr found
}
if {$found != 4} {
  error "expected 4 engines, found $found"
}

# next-hop SRAMs
# two stacks of four face each other across the bank logic, at the north
# end of the east column, which leaves the south end to the register front.
# the SRAMs of a stack stand 1.008 um apart, 21 M4 pitches, because a wire
# onto the lowest pin of a SRAM that abuts the next broke M4 spacing to it
if {$east_width - 2 * $sram_width - $sram_channel - $strip < $strip_min} {
  error "east column of $east_width um leaves too little west of the SRAMs"
}
set found 0
foreach inst [find_macros fakeram_256x64] {
  if {![regexp {g_bank\W*([0-7])\W} [$inst getName] -> bank]} {
    error "no bank found in SRAM instance [$inst getName]"
  }
  set stack [expr {$bank / 4}]
  set x [expr {$width - $strip - $sram_width - (1 - $stack) * ($sram_width + $sram_channel)}]
  set y [expr {floor(($height - $halo - (1 + $bank % 4) * $sram_height - ($bank % 4) * $sram_gap) / 0.048) * 0.048}]
  set orientation [expr {$stack == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [microns $halo] [microns $halo] [microns $halo] [microns $halo]
  incr found
}
if {$found != 8} {
  error "expected 8 next-hop SRAMs, found $found"
}

# placement regions
# each region holds the registers of one unit, the gates on its port nets
# and the logic in the fan-in of those registers back to the next register.
# synthesis leaves that logic without the unit's name, so it is found by
# connectivity, and a gate in the fan-in of two regions stays free.
proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL)} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc fan_in {seeds depth} {
  set found {}
  set front $seeds
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [sequential [$driver getMaster]] || [dict exists $found [$driver getName]]} {
          continue
        }
        dict set found [$driver getName] $driver
        lappend next $driver
      }
    }
    set front $next
  }
  return $found
}

set regions {}
set regions_extra {}
proc region {name box registers ports} {
  global regions
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $registers [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  if {[dict size $members] == 0} {
    error "region $name matches no register"
  }
  if {$ports ne ""} {
    foreach bterm [$block getBTerms] {
      if {![regexp $ports [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          dict set members [$inst getName] $inst
        }
      }
    }
  }
  dict set regions $name [list $box $members [fan_in [dict values $members] 12]]
}

# west column: ingress of pipelines 0 and 1 and the core reset
region west_column [list 0 0 [expr {$west_width - $halo}] $height] \
  {^(g_pipe\W*[01]\W+u_ingress|u_core_reset)} {^(desc[01]_|core_rst_n)}

# egress of each pipeline beside its result pins, east of the SRAM stacks
set quarter [expr {($height - 2) / 4}]
set result_order {res0 res2 res3 res1}
foreach result $result_order {
  set pipe [string index $result 3]
  set top [expr {$height - 1 - [lsearch $result_order $result] * $quarter}]
  region egress_$pipe [list [expr {$width - $strip + $halo}] [expr {$top - $quarter}] $width $top] \
    "^g_pipe\\W*$pipe\\W+u_egress" "^${result}_"
}

# slots and the next-hop stage's own registers at the east end of the band,
# where the engines' results arrive, and below the SRAM stacks, beside the
# banks and the egress. the band has about twice the height its wires need.
# the slot logic is packed at about 45%, since it spread over the whole
# east half of the band when given room there
set sram_bottom [expr {$height - $halo - 4 * $sram_height - 3 * $sram_gap}]
set slots_west [expr {$east_x - 100.0}]
region slots [list $slots_west [expr {$engine_height + $halo}] $east_x [expr {$north_y - $halo}]] \
  {^(g_pipe\W*[0-3]\W+u_slot|u_nexthop\W+(?!g_bank))} ""
lappend regions_extra slots [list [expr {$east_x + $halo}] 24.0 [expr {$width - $strip}] [expr {$sram_bottom - $halo}]]
set channel_x [expr {$width - $strip - $sram_width - $sram_channel}]

# register front end at the south end of the east column, over its pins
region register_front [list [expr {$east_x + $halo}] 0 [expr {$width - $strip}] 24.0] \
  {^(u_reg_front|u_reg_reset)} {^reg_}

# bank ports in the channel between the SRAM stacks, level with their banks
for {set level 0} {$level < 4} {incr level} {
  set y [expr {floor(($height - $halo - (1 + $level) * $sram_height - $level * $sram_gap) / 0.048) * 0.048}]
  region banks_$level [list [expr {$channel_x + $halo}] $y [expr {$channel_x + $sram_channel - $halo}] [expr {$y + $sram_height}]] \
    "^u_nexthop\\W+g_bank\\W*($level|[expr {$level + 4}])\\W" ""
}

# engine input stages at the engines' request and table pins, west of the
# middle of each band edge
foreach inst [find_macros ilm_engine] {
  regexp {([0-3])$} [$inst getName] -> engine
  set x [expr {[lindex [$inst getLocation] 0] / 1000.0}]
  set y [expr {$engine % 2 == 0 ? $north_y - $halo - 6.0 : $engine_height + $halo}]
  region engine_stage_$engine [list [expr {$x + 2.0}] $y [expr {$x + $engine_width / 2 - 8.0}] [expr {$y + 6.0}]] \
    "^g_engine_stage\\W*$engine\\W+u_stage" ""
}

# a gate in the fan-in of two regions joins neither
set claims {}
dict for {name record} $regions {
  foreach cell [dict keys [lindex $record 2]] {
    dict lappend claims $cell $name
  }
}
dict for {name record} $regions {
  lassign $record box members cone
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach {extra_name extra_box} $regions_extra {
    if {$extra_name eq $name} {
      lassign $extra_box x0 y0 x1 y1
      odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
      set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set group [odb::dbGroup_create $region $name]
  dict for {cell inst} $cone {
    if {[llength [dict get $claims $cell]] == 1 && ![dict exists $members $cell]} {
      dict set members $cell $inst
    }
  }
  set area 0.0
  foreach inst [dict values $members] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts [format "region %s: %d cells, %.0f um2 in %.0f um2" $name [dict size $members] $area $box_area]
}

# channel between the engine columns
# a soft blockage keeps the placer's logic out of the channel beside the
# engines, and leaves it to the repeaters and taps that legalization puts
# there
foreach {y0 y1} [list 0 [expr {$engine_height + $halo}] [expr {$north_y - $halo}] $height] {
  set blockage [odb::dbBlockage_create $block [microns [expr {$west_width + $engine_width}]] [microns $y0] \
    [microns [expr {$west_width + $engine_width + $channel}]] [microns $y1]]
  $blockage setSoft
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# pins
# descriptors enter beside the engine they feed, those of pipelines 2 and 3
# at the band
place_edge_pins [port_pins {desc0_valid desc0_ready desc0_data}] left [expr {$height - 1}] [expr {$north_y + 1}] M4
place_edge_pins [port_pins {desc2_valid desc2_ready desc2_data}] left [expr {$north_y - 1}] [expr {$height / 2 + 0.5}] M4
place_edge_pins [port_pins {desc3_valid desc3_ready desc3_data}] left [expr {$height / 2 - 0.5}] [expr {$engine_height + 1}] M4
place_edge_pins [port_pins {desc1_valid desc1_ready desc1_data}] left [expr {$engine_height - 1}] 1.0 M4
set pipe 0
foreach result $result_order {
  set top [expr {$height - 1 - $pipe * $quarter}]
  place_edge_pins [port_pins [list ${result}_valid ${result}_ready ${result}_data]] right $top [expr {$top - $quarter + 0.5}] M4
  incr pipe
}
place_edge_pins [port_pins {core_clk core_rst_n}] bottom 1.0 1.5 M5
place_edge_pins [port_pins {scan_en test_mode scan_in scan_out}] bottom 3.0 [expr {$west_width - 3}] M5

# the engines' chains have their ports on the outer edge beside each
# engine's scan pins, and the top's own chains get theirs at stitching
foreach inst [find_macros ilm_engine] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {^scan_(in|out)} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lassign [$iterm getAvgXY] found x y
      place_scan_pin [$bterm getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]
    }
  }
}
place_edge_pins [port_pins {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}] \
  bottom [expr {$east_x + 2}] [expr {$width - 2}] M5

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr signal_pins
  } elseif {[$bterm getSigType] ni {POWER GROUND}} {
    error "pin [$bterm getName] has no place"
  }
}

save_stage 2_floorplan
stage_time 2_floorplan $start
