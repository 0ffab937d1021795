source flow/common.tcl
set start [clock milliseconds]
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[[$block getDieArea] dx] / $unit}]
set height [expr {[[$block getDieArea] dy] / $unit}]

# bump array
# bumps alternate VDD and VSS along rows and columns, so each bump column
# has the M9 strips of both nets side by side, and a bump lands on its own
# net's strips. the array has a bump for every 50 um square of the outline,
# so the outer bumps stand less than half a pitch from the edges, where a
# half-pitch margin left the east column's cells 50 um from the last bump
set bump_pitch 50.0
set columns [expr {int(ceil($width / $bump_pitch))}]
set rows [expr {int(ceil($height / $bump_pitch))}]
set bump_x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

# each net's M9 under a bump column is three strips, since the rules cap an
# M9 shape at 2 um wide. the generator drops a strip of one call that stands
# within about 3 um of another call's, so the strips of a net are 3.2 um
# apart and only the pair nearest the column centre shares a call
set m9_width 1.8
set m9_space 3.2
set m9_gap 1.2
set m9_strips 3
set pad 16.0

# M7 straps
# they cross every engine at 3 um (VDD) and 9 um (VSS) from its west edge,
# over the engine's M6 pins. the engine pitch is a multiple of the 12 um
# period, so one offset serves both columns.
set supply_period 12.0
set engine_x [expr {[lindex [[lindex [find_macros ilm_engine] 0] getLocation] 0] / $unit}]
set m7_width 0.544
set m7_offset [expr {fmod($engine_x + 3.0, $supply_period)}]

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$supply_period / 2 - $m7_width}] \
  -pitch $supply_period -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch $bump_pitch \
  -offset [expr {$bump_x0 - $m9_gap / 2 - $m9_width / 2}] -starts_with POWER
for {set strip 1} {$strip < $m9_strips} {incr strip} {
  set step [expr {$m9_gap / 2 + $m9_width / 2 + $strip * ($m9_width + $m9_space)}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -offset [expr {$bump_x0 - $step}] -nets VDD
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -offset [expr {$bump_x0 + $step}] -nets VSS
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# via cut pitches keep the V6, V7 and V8 cuts of wide straps at the spacing
# that the design rules ask, where the generator would pack them tighter
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name engine -macro -cells ilm_engine -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M9 straps end on the die edge
# the generator lets some run 9 nm past it, which the router counts as
# shapes outside the die
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$sbox yMin] < [$die yMin] || [$sbox yMax] > [$die yMax]} {
        set layer [$sbox getTechLayer]
        set box [list [$sbox xMin] [expr {max([$sbox yMin], [$die yMin])}] \
          [$sbox xMax] [expr {min([$sbox yMax], [$die yMax])}]]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer {*}$box $shape
      }
    }
  }
}

# supply pins
# the top is fed only where the bumps land, on a pad-long piece of each of
# its own net's M9 strips under each bump
set boxes(VDD) {}
set boxes(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set side [expr {$net eq "VDD" ? -1 : 1}]
    for {set strip 0} {$strip < $m9_strips} {incr strip} {
      set centre [expr {$x + $side * ($m9_gap / 2 + $m9_width / 2 + $strip * ($m9_width + $m9_space))}]
      lappend boxes($net) [list [expr {$centre - $m9_width / 2}] [expr {$y - $pad / 2}] \
        [expr {$centre + $m9_width / 2}] [expr {$y + $pad / 2}]]
    }
  }
}
foreach net_name {VDD VSS} {
  restrict_supply_pins $net_name M9 $boxes($net_name)
  puts "$net_name: [expr {[llength $boxes($net_name)] / $m9_strips}] bumps"
}
puts [format "bump array %d x %d at %.0f um, first bump at (%.2f, %.2f)" $columns $rows $bump_pitch $bump_x0 $bump_y0]

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
stage_time 3_pdn $start
