set constraints [file dirname [info script]]

# the tester shifts all three clocks from one 40 ns source, so they are timed together
set clk_period 40.0
set ring_clk_period 40.0
set tck_period 40.0
source $constraints/clocks.sdc

# test mode: the reset pins act directly and the scan outputs are enabled
set_case_analysis 1 [get_ports test_mode]
# scan chains shift through the flops
set_case_analysis 1 [get_ports scan_en]

source $constraints/drive.sdc
source $constraints/shift_ports.sdc

# While the chains shift, every register takes its scan input, so a functional path from another clock
# into a register's D pin carries nothing. Its hold check is left out here; the crossings keep their
# bounds in the other modes, and the chains' own paths between clocks, through the lockup latches into
# scan inputs, keep theirs.
# proof: the gate-level scan check (make gates-scan) shifts every chain at its
# stitched length, so each register takes its scan input
foreach to {clk ring_clk tck} {
  set functional_inputs [get_pins -of_objects [all_registers -edge_triggered -clock $to] -filter "lib_pin_name==D"]
  foreach from {clk ring_clk tck} {
    if {$from ne $to} {
      set_false_path -hold -from [get_clocks $from] -to $functional_inputs
    }
  }
}
