source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/place.tcl
source $::env(FLOW_DIR)/xcm_top/setup.tcl

place_read
place_spread

# each chain: a share of the top's flops west to east, one partition segment, then a register beside the
# chain's scan output, so that all are of one length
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
  set share [expr {$target - [lindex $segments [expr {$index % $design(partition_segments)}]] - 1}]
  if {$share < 0} {
    error "chain $index is longer than its length target without any of the top's flops"
  }
  lappend sizes $share
  incr index
}

# tails: the registers that qualify nearest the scan outputs, given to the chains in the order of their pins
estimate_parasitics -placement
set outputs {}
set sum_x 0
set sum_y 0
for {set index 0} {$index < $design(scan_chains)} {incr index} {
  set bterm [[fp_block] findBTerm "scan_out\[$index\]"]
  lassign [fp_pin_point $bterm] x y
  lappend outputs [list $index $y]
  incr sum_x $x
  incr sum_y $y
}
set center [list [expr {$sum_x / $design(scan_chains)}] [expr {$sum_y / $design(scan_chains)}]]
set tails [scan_tail_candidates $flops $design(block_clock) $design(scan_tail_slack) $center $design(scan_chains)]
set tail_of {}
foreach output [lsort -integer -index 1 $outputs] tail [lsort -integer -index 1 [lmap name $tails {list $name [dict get $flops $name y]}]] {
  dict set tail_of [lindex $output 0] [lindex $tail 0]
}

set chains {}
set index 0
foreach order [scan_strips $flops [dict keys [dict remove $flops {*}$tails]] $sizes] {
  set partition [lindex $design(partitions) [expr {$index / $design(partition_segments)}]]
  set segment [expr {$index % $design(partition_segments)}]
  set elements [scan_group_by_clock $flops $order $design(scan_clock_order)]
  lappend elements [list segment $partition $segment [lindex $segments $segment]] [dict get $tail_of $index]
  set in "scan_in\[$index\]"
  set out "scan_out\[$index\]"
  lappend chains $in $out [scan_stitch $flops $index $in $out $elements]
  incr index
}
scan_write $flow(build)/scan_chains.txt $chains

# Each scan output's gate, tail register and lockup latch stand fixed in a row beside its pin, the lowest
# pin first, with room kept at the edge for the port buffer.
set gap [[[ord::get_db] findMaster $kit(port_buffer)] getWidth]
foreach output [lsort -integer -index 1 $outputs] {
  set index [lindex $output 0]
  set record [lindex $chains [expr {3 * $index + 2}]]
  set latch [[fp_block] findInst [lindex $record end-1 1]]
  set cells [list [scan_output_gate "scan_out\[$index\]"] [[fp_block] findInst [lindex $record end 1]] $latch \
    [[fp_block] findInst "[$latch getName]_tie"]]
  set cells [lsearch -all -inline -not -exact $cells {}]
  fp_line_up [[fp_block] findBTerm "scan_out\[$index\]"] $cells $gap taken_rows
}

place_timing_driven

place_repair
place_reports
flow_write placed
