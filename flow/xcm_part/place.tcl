source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/place.tcl
source $::env(FLOW_DIR)/xcm_part/setup.tcl

place_read
place_spread

# six equal segments in strips from west to east, each starting and ending at the north edge
set flops [scan_flops]
set sizes [scan_shares [dict size $flops] $design(scan_chains)]
set chains {}
set index 0
foreach order [scan_strips $flops [dict keys $flops] $sizes] {
  set in "scan_in\[$index\]"
  set out "scan_out\[$index\]"
  lappend chains $in $out [scan_stitch $flops $index $in $out $order]
  incr index
}
scan_write $flow(build)/scan_chains.txt $chains

place_timing_driven
place_repair
place_reports
flow_write placed
