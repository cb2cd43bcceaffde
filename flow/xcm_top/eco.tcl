source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/xcm_top/setup.tcl

eco_apply $::env(ECO_STAGE) $::env(ECO_EDITS)
