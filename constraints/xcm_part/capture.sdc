set constraints [file dirname [info script]]

set clk_period 8.0
source $constraints/clocks.sdc

# test mode on, as at the top
set_case_analysis 1 [get_ports test_mode]
# at-speed capture through the functional inputs
set_case_analysis 0 [get_ports scan_en]

source $constraints/drive.sdc
source $constraints/ports.sdc
