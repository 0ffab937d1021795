source flow/common.tcl
source flow/eco_spares.tcl
set start [clock milliseconds]

# release 2.0's final engine, filled and with decap, as the start. only
# connections change here, and the wiring is left for the wire steps
set base $::env(BASE_DIR)
read_physical
read_db $base/11_final.odb
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

set changes [apply_spare_changes $::env(SPARE_CHANGES)]
set file [open $build/eco_changes.txt w]
dict for {net change} $changes {
  puts $file "$net $change"
}
close $file

if {[llength [$block getInsts]] != $cells} {
  error "the ECO changed the number of cells"
}
puts "ECO: [dict size $changes] nets changed"
write_def $build/eco_patched.def
stage_time eco_connect $start
