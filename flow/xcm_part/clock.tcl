source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/xcm_part/setup.tcl

clock_build
