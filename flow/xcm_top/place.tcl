source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/place.tcl
source $::env(FLOW_DIR)/xcm_top/setup.tcl

place_read
place_spread

# each chain: a share of the top's flops west to east, then one partition segment, so that all are of one length
set flops [scan_flops]
set segments [scan_read_lengths [kit_file $::env(PART_CHAINS)]]
if {[llength $segments] != $design(partition_segments)} {
  error "expected $design(partition_segments) partition segments, found [llength $segments]"
}
set total [dict size $flops]
foreach length $segments {
  incr total [expr {[llength $design(partitions)] * $length}]
}
set sizes {}
set index 0
foreach target [scan_shares $total $design(scan_chains)] {
  set share [expr {$target - [lindex $segments [expr {$index % $design(partition_segments)}]]}]
  if {$share < 0} {
    error "chain $index is longer than its length target without any of the top's flops"
  }
  lappend sizes $share
  incr index
}
set chains {}
set index 0
foreach order [scan_strips $flops [dict keys $flops] $sizes] {
  set partition [lindex $design(partitions) [expr {$index / $design(partition_segments)}]]
  set segment [expr {$index % $design(partition_segments)}]
  set elements [scan_group_by_clock $flops $order $design(scan_clock_order)]
  lappend elements [list segment $partition $segment [lindex $segments $segment]]
  set in "scan_in\[$index\]"
  set out "scan_out\[$index\]"
  lappend chains $in $out [scan_stitch $flops $index $in $out $elements]
  incr index
}
scan_write $flow(build)/scan_chains.txt $chains

place_timing_driven
place_reports
flow_write placed
