# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks
proc clock_build {} {
  global design flow
  flow_read_stage placed $design(place_corners)
  flow_read_constraints
  kit_wires $design(place_corners) $design(min_layer) $design(max_layer)
  kit_dont_use
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1

  clock_tree_synthesis -buf_list $design(clock_buffers) -sink_clustering_enable \
    -sink_clustering_size $design(clock_cluster_size) -distance_between_buffers $design(clock_buffer_distance)
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement

  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $design(hold_margin)
  detailed_placement
  check_placement

  estimate_parasitics -placement
  report_clock_skew > $flow(reports)/clock_skew.rpt
  report_timing clocked
  report_checks -path_delay min -group_path_count 20 -digits 3 > $flow(reports)/hold.rpt
  report_write clocked.rpt [report_summary clocked]
  flow_write clocked
}
