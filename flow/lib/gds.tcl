source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

flow_read_stage $::env(STAGE) {slow}

set cells [list [kit_file $kit(platform)/gds/sg13g2_stdcell.gds]]
foreach sram $design(srams) {
  lappend cells [kit_file $kit(sram)/gds/$sram.gds]
}
if {[info exists design(block_views)]} {
  foreach block $design(block_views) {
    lappend cells [kit_file $flow(views)/$block.gds]
  }
}
set flow(gds_cells) $cells
set flow(gds_layers) [kit_file $kit(platform)/sg13g2.lyt]
set flow(gds_out) $flow(build)/final.gds
# the memories' bit-cell kit cells are empty in their layouts
set flow(gds_allow_empty) {RM_IHPSG13_\dP_BITKIT_16x2_.*}
flow_hook gds required
