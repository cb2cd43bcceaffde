source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

flow_read_stage $::env(STAGE) {slow}

set cells [list [kit_file $kit(platform)/gds/sg13g2_stdcell.gds]]
# The stream writes the level's own cells and wires, with each memory and block as an empty cell; a merge step
# then fills those from their own files (gds_merge.py), taking each cell that several of them share once.
# Streamed together with their files, the memories' shared bit cells had their contents repeated once for each
# memory file, and again at each level below, and the top repeated the partition's standard cells and vias.
set sources {}
# A memory that the platform also ships is taken from the platform's copy, which has the same LEF. Sign-off
# compares each memory with the platform's copy first, and takes hours over a memory that differs from it.
foreach sram $design(srams) {
  set platform_copy $kit(platform)/gds/$sram.gds
  if {[file exists $platform_copy]} {
    lappend sources [list $sram $platform_copy]
  } else {
    lappend sources [list $sram [kit_file $kit(sram)/gds/$sram.gds]]
  }
}
if {[info exists design(block_views)]} {
  foreach block $design(block_views) {
    lappend sources [list $block [kit_file $flow(views)/$block.gds]]
  }
}
set out [open $flow(build)/gds_sources.txt w]
foreach source $sources {
  puts $out [join $source " "]
}
close $out
set names {}
foreach source $sources {
  lappend names [lindex $source 0]
}
set flow(gds_cells) $cells
set flow(gds_layers) [kit_file $kit(platform)/sg13g2.lyt]
set flow(gds_out) $flow(build)/own.gds
set flow(gds_allow_empty) "^([join $names |])\$"
flow_hook gds required
