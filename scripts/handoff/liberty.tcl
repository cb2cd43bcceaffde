source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# one corner a session, as for the partition's views
set corner $::env(CORNER)
flow_read_stage $::env(STAGE) [list $corner]

# constraints without driving cells, which would add the clock port's driver to every arc, and with the test
# controls free
set ::clock_tree_built 1
read_sdc [kit_file $::env(SDC_FILE)]
unset_timing_derate
# timer settings of sign-off, as for the partition's views
flow_hook report required
kit_wires [list $corner] $design(min_layer) $design(max_layer)
# the corner's own extraction
read_spef [kit_file $::env(SPEF)]

set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $design(name)_$corner -cell_name $design(name) $::env(LIB_OUT)
