proc place_read {} {
  global design
  flow_read_stage floorplan $design(place_corners)
  flow_read_constraints
  kit_wires $design(place_corners) $design(min_layer) $design(max_layer)
  kit_dont_use
}

# wire length alone, to give the chains their order
proc place_spread {} {
  global design
  global_placement -density $design(place_density)
}

proc place_timing_driven {} {
  global design
  # timing weights and the placer's own repair come only late in the spread, and its resizing is not kept:
  # earlier, repair met cells still lying over the memories and stopped (RSZ-2008)
  global_placement -timing_driven -timing_driven_net_reweight_overflow {30 15} -keep_resize_below_overflow 0 \
    -density $design(place_density)
  # a buffer at every port, which sign-off asks for
  buffer_ports -inputs -outputs
  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  detailed_placement
  optimize_mirroring
  check_placement
  estimate_parasitics -placement
}

proc place_reports {} {
  global design flow
  report_timing placed
  set text [report_summary placed]
  if {[info exists design(utilization)]} {
    append text \n[report_size $design(utilization)]
  }
  report_write placed.rpt $text
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow(reports)/electrical.rpt
}
