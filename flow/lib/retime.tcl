source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/route.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# the final reports of a routed stage once more, on its database as it stands
route_read $::env(STAGE)
route_report $::env(STAGE)
