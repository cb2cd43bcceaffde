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
