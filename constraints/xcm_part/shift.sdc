set constraints [file dirname [info script]]

# the tester shifts at 40 ns
set clk_period 40.0
source $constraints/clocks.sdc

# test mode on, as at the top
set_case_analysis 1 [get_ports test_mode]
# scan chains shift through the flops
set_case_analysis 1 [get_ports scan_en]

source $constraints/drive.sdc
source $constraints/shift_ports.sdc
