source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/route.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

flow_read_stage $::env(STAGE) {slow}
extract_parasitics -ext_model_file [kit_file $::env(RULES)]
write_spef $::env(SPEF_OUT)
