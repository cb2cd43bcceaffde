set constraints [file dirname [info script]]

set clk_period 8.0
source $constraints/clocks.sdc

# The views are written with test_mode and scan_en free, so that the scan and test ports carry arcs; the
# top's modes set both controls at its own ports.

source $constraints/drive.sdc
source $constraints/ports.sdc
