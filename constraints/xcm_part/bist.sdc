set constraints [file dirname [info script]]

set clk_period 8.0
source $constraints/clocks.sdc

# The memories' BIST ports are selected by a decode of the March engine's
# state, which leaves no register or port to hold, and A_BIST_EN has no arcs
# in the memories' Liberty. Both ports are therefore timed live, as in
# functional mode.

# test mode off, as at the top
set_case_analysis 0 [get_ports test_mode]
# flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

source $constraints/drive.sdc
source $constraints/ports.sdc
