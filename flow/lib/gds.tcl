source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

flow_read_stage $::env(STAGE) {slow}

set cells [list [kit_file $kit(platform)/gds/sg13g2_stdcell.gds]]
# A memory that the platform also ships is streamed from the platform's copy, which has the same LEF. Sign-off
# compares each memory with the platform's copy first, and takes hours over a memory that differs from it.
foreach sram $design(srams) {
  set platform_copy $kit(platform)/gds/$sram.gds
  if {[file exists $platform_copy]} {
    lappend cells $platform_copy
  } else {
    lappend cells [kit_file $kit(sram)/gds/$sram.gds]
  }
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
