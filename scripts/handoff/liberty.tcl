source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# one corner a session, as for the partition's views
set corner $::env(CORNER)
flow_read_stage $::env(STAGE) [list $corner]

# constraints without driving cells, which would add the clock port's driver to every arc
set ::clock_tree_built 1
read_sdc [kit_file $::env(SDC_FILE)]
unset_timing_derate
kit_wires [list $corner] $design(min_layer) $design(max_layer)
read_spef [kit_file $::env(SPEF)]

set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $design(name)_$corner -cell_name $design(name) $::env(LIB_OUT)
