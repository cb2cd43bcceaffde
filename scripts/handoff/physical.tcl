source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/route.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

flow_read_stage $::env(STAGE) {slow}

# Fill cells hold no devices and are left out. Antenna diodes stay, since the layout holds them.
write_verilog -include_pwr_gnd -remove_cells $kit(fill_cells) $::env(PG_NETLIST_OUT)

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
