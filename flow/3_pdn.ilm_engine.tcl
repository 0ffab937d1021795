source flow/common.tcl
set start [clock milliseconds]
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 also crosses the SRAMs to reach their M4 supply bars
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply pins
# the top's M7 straps cross the engine at 3 um (VDD) and 9 um (VSS) from
# its west edge and every 12 um after. the pins are only the M6 areas under
# those crossings, so that the engine's own drop includes the current along
# M6 between the top's vias.
set supply_period 12.0
set top_strap_width 0.544
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
foreach {net_name first} {VDD 3.0 VSS 9.0} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} {
        continue
      }
      set y0 [expr {[$sbox yMin] / double([$block getDbUnitsPerMicron])}]
      set y1 [expr {[$sbox yMax] / double([$block getDbUnitsPerMicron])}]
      for {set x $first} {$x < $width} {set x [expr {$x + $supply_period}]} {
        lappend boxes [list [expr {$x - $top_strap_width / 2}] $y0 [expr {$x + $top_strap_width / 2}] $y1]
      }
    }
  }
  restrict_supply_pins $net_name M6 $boxes
  puts "$net_name: [llength $boxes] pin areas on M6"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
stage_time 3_pdn $start
