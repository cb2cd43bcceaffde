# laypnr: more rounds of repair on extracted wires, with a small setup margin, each rerouting what it changed.
# Sign-off's slow corner takes the extraction rules' capacitance times 1.12, so slew and capacitance are
# repaired with that much in hand.
repair_routed_timing -rounds 6 -more_rounds -all_gains -setup_margin 0.03 -hold_margin $design(hold_margin) \
  -extract_args [list -ext_model_file $kit(rc_rules)] -design_args [list -slew_margin 12 -cap_margin 12]
set markers [finish_route]
set faults [check_wiring]
puts "router markers $markers, wiring faults $faults"
