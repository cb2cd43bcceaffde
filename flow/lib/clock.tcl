# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks
proc clock_build {} {
  global design flow
  flow_read_stage placed $design(place_corners)
  flow_read_constraints
  kit_wires $design(place_corners) $design(min_layer) $design(max_layer)
  kit_dont_use

  set flow(clock_tree_options) [list -buf_list $design(clock_buffers) -root_buf $design(clock_root_buffer) \
    -sink_clustering_enable -sink_clustering_size $design(clock_cluster_size)]
  flow_hook clock_tree_options
  clock_tree_synthesis {*}$flow(clock_tree_options)

  # the port budgets count from the tree's mean arrival, which exists only now
  set ::clock_tree_built 1
  read_sdc [kit_file $::env(SDC_FILE)]
  flow_hook constraints
  estimate_parasitics -placement
  report_clock_skew > $flow(reports)/clock_skew_built.rpt

  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $design(hold_margin)
  detailed_placement
  check_placement

  estimate_parasitics -placement
  report_clock_skew > $flow(reports)/clock_skew.rpt
  report_clock_latency > $flow(reports)/clock_latency.rpt
  report_timing clocked
  report_checks -path_delay min -group_path_count 20 -digits 3 > $flow(reports)/hold_clocked.rpt
  report_write clocked.rpt [report_summary clocked]
  flow_write clocked
}
