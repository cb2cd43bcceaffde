source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/route.tcl
source $::env(FLOW_DIR)/xcm_top/setup.tcl

route_eco
