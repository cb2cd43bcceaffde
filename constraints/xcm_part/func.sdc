set constraints [file dirname [info script]]

set clk_period 8.0
source $constraints/clocks.sdc

# test mode off, as at the top
set_case_analysis 0 [get_ports test_mode]
# flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

source $constraints/drive.sdc
source $constraints/ports.sdc
