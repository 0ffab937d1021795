source flow/common.tcl
set start [clock milliseconds]

set scratch_def $::env(ECO_SCRATCH_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set net_list $::env(ECO_NETS)

# the scratch design is read from its DEF, since a session started from the
# database crashes here
read_physical
read_def $scratch_def

# nets to route
# an existing net holds its old wiring and old pins as special wiring under
# the same name, which marks the whole net special, so the flag is cleared
# to let the router take its new pins. the old pins are taken off, since
# the router would route to them again and their access is taken by the
# old vias. the branch ends on a pin placed on the old wire
set block [ord::get_db_block]
set handle [open $net_list]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the scratch design"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isSpecial]} {
      $iterm disconnect
    }
  }
  $net clearSpecial
}
puts "nets to route: [llength $names]"

# new wiring on M2 to M4 only
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -output_drc $build/eco_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
set violations [finish_detailed_route]
puts "router violations left: $violations"

write_def $routed_def
stage_time eco_route $start
