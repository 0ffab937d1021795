# steps of the layout flow that need laypnr's own commands or options
# the stages in flow/ call these procedures by step and use OpenROAD's
# commands for everything else

# repair scope
# laypnr also cures nets into and over hardened blocks, and long nets,
# against switching neighbours (RSZ-9972, RSZ-0037 long wires). sign-off
# times no crosstalk and sets no limit that asks for it, and at the top the
# cures took about 13,500 buffers in one call, so they are turned off.
# the part is kept in the database, and every repairing stage sets it again
proc repair_scope_to_limits {} {
  set_signoff_parts -noise_cures 0
}

# electrical repair
# a port under case analysis, such as test_mode, would keep all its loads
# unbuffered (RSZ-9702) without -case_ports, though it changes between tests
proc repair_design_with_case_ports {args} {
  repair_design -case_ports {*}$args
}

# detailed route
# finish_route mends the markers that detailed_route leaves and returns the
# count that remains
proc finish_detailed_route {} {
  return [finish_route]
}

# repair on extracted wires
# repair_routed_timing repairs setup, hold and the limits on extracted
# parasitics, routes again, and undoes a round that made things worse
proc repair_on_routed_wires {hold_margin setup_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis -max_skew $max_skew {*}$args
}

# extraction for timing, without the list of couplings
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# router violations counted on the routed and filled layout, routing nothing
proc report_route_violations {report} {
  detailed_route -check_only -output_drc $report
}

# block abstract
# the abstract keeps the block's own shapes within 1 um of its edge and
# closes the rest. with every layer closed over the whole engine, the top's
# vias onto the M5 pins at the band edge landed their M6 in the
# obstruction, which gave about 1,000 shorts in the first routed top
proc write_block_abstract {path} {
  write_abstract_lef -edge_detail 1.0 $path
}

# the first line of a written view carries laypnr's stamp, which the
# project's own line replaces
proc replace_tool_stamp {text stamp} {
  if {![regexp {^[^\n]*generated-by:} $text]} {
    error "the view has no generated-by stamp on its first line"
  }
  return [regsub {^[^\n]*generated-by:[^\n]*} $text $stamp]
}
