# edits from a file of OpenROAD commands, then legal placement and timing repair around them
proc eco_apply {stage edits} {
  global design flow
  flow_read_stage $stage $design(place_corners)
  flow_read_constraints
  if {$stage eq "clocked"} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
  }
  kit_wires $design(place_corners) $design(min_layer) $design(max_layer)
  kit_dont_use
  estimate_parasitics -placement

  source [kit_file $edits]
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -repair_tns 100
  detailed_placement
  check_placement

  estimate_parasitics -placement
  report_timing eco
  report_write eco.rpt [report_summary "eco on $stage"]
  flow_write eco
}
