# laypnr: repair on extracted wires, rerouting what it changes, then mend the router's last markers
repair_routed_timing -hold_margin $design(hold_margin) -extract_args [list -ext_model_file $kit(rc_rules)]
set markers [finish_route]
set faults [check_wiring]
puts "router markers $markers, wiring faults $faults"
if {$faults > 0} {
  puts "wiring faults left: see check_wiring -verbose"
}
