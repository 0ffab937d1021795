set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries
# LVT is read first, so it gives the flops and the time unit; the memories
# have a typical view only and come last
set libraries {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory $::env(SYNTH_MEMORIES) {
  lappend libraries $platform/lib/NLDM/$memory.lib
}
foreach library $libraries {
  read_liberty $library
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_[string index $vt 0]*_1x_220121a.lef] 0]
}

# cells kept out of the netlist
# DFFHQx4 has no scan twin and scan flops are swapped in after the floorplan,
# so every flop must map to DFFHQN*
set_dont_use $::env(SYNTH_DONT_USE)

# register rules
# registers keep their source names and polarity so that the sign-off
# equivalence and rtl checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hierarchy
# the netlist is flat, with names joined by dots as the constraints give
# them; a second run keeps every module only to count cells by unit
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$units} {
  set_keep_hierarchy -all -across
}

# design
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

if {$units} {
  synthesize
  report_cell_usage > $out/1_synth.units.txt
  exit
}

synthesize -stages $out/1_synth.stages

# reports
report_results > $out/1_synth.results.txt
report_cell_usage > $out/1_synth.cells.txt
report_checks -path_count 20 > $out/1_synth.paths.txt
report_self_check > $out/1_synth.self_check.txt

write_netlist -flat -paths $out/1_synth.v
