source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/xcm_top/setup.tcl

clock_build
