source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/place.tcl
source $::env(FLOW_DIR)/xcm_part/setup.tcl

place_read
place_spread

# tails: the registers that qualify nearest the scan outputs, given to the chains in the order of their pins
# A memory's own registers keep to their strip along its pins, so none of them ends a chain.
estimate_parasitics -placement
set flops [scan_flops]
set outputs {}
set sum_x 0
set sum_y 0
for {set index 0} {$index < $design(scan_chains)} {incr index} {
  set bterm [[fp_block] findBTerm "scan_out\[$index\]"]
  lassign [fp_pin_point $bterm] x y
  lappend outputs [list $index $x]
  incr sum_x $x
  incr sum_y $y
}
set center [list [expr {$sum_x / $design(scan_chains)}] [expr {$sum_y / $design(scan_chains)}]]
set free [dict filter $flops script {name flop} {expr {[[dict get $flop inst] getGroup] in {NULL {}}}}]
set tails [scan_tail_candidates $free $design(scan_tail_clock) $design(scan_tail_slack) $center $design(scan_chains)]
set tail_of {}
foreach output [lsort -integer -index 1 $outputs] tail [lsort -integer -index 1 [lmap name $tails {list $name [dict get $flops $name x]}]] {
  dict set tail_of [lindex $output 0] [lindex $tail 0]
}

# six equal segments in strips from west to east, each starting at the north edge and ending on its tail
set sizes [lmap size [scan_shares [dict size $flops] $design(scan_chains)] {expr {$size - 1}}]
set chains {}
set index 0
foreach order [scan_strips $flops [dict keys [dict remove $flops {*}$tails]] $sizes] {
  set in "scan_in\[$index\]"
  set out "scan_out\[$index\]"
  lappend chains $in $out [scan_stitch $flops $index $in $out [concat $order [list [dict get $tail_of $index]]]]
  incr index
}
scan_write $flow(build)/scan_chains.txt $chains

# Each scan output's gate and tail register stand fixed in a row under its pin, the westmost pin nearest the
# edge, with the row at the edge kept for the port buffers.
set gap [[[ord::get_db] findMaster $kit(port_buffer)] getWidth]
foreach output [lsort -integer -index 1 $outputs] {
  set index [lindex $output 0]
  set record [lindex $chains [expr {3 * $index + 2}]]
  set cells [list [scan_output_gate "scan_out\[$index\]"] [[fp_block] findInst [lindex $record end 1]]]
  set cells [lsearch -all -inline -not -exact $cells {}]
  fp_line_up [[fp_block] findBTerm "scan_out\[$index\]"] $cells $gap taken_rows
}

place_timing_driven
place_repair
place_reports
flow_write placed
