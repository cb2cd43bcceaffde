set constraints [file dirname [info script]]

set clk_period 8.0
set ring_clk_period 20.0
set tck_period 50.0
source $constraints/clocks.sdc

# Memory BIST is timed like functional mode here. The memories and the
# selects of their BIST ports lie inside the partitions, whose views time both
# ports, so nothing at this level differs between the two modes.

# reset synchronizers in use, scan outputs held low
set_case_analysis 0 [get_ports test_mode]
# flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

source $constraints/drive.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
