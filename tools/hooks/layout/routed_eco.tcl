# laypnr: more rounds of repair on extracted wires, with a small setup margin, each rerouting what it changed
repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin 0.03 -hold_margin $design(hold_margin) \
  -extract_args [list -ext_model_file $kit(rc_rules)]
set markers [finish_route]
set faults [check_wiring]
puts "router markers $markers, wiring faults $faults"
