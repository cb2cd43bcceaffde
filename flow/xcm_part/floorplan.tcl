source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/xcm_part/setup.tcl

flow_read_netlist {slow}

# memories
set tables [fp_macros $design(table_master) $design(table_pattern) 4]
set heap8 [fp_macros $design(heap8_master) $design(heap8_pattern) 1]
set heap7 [fp_macros $design(heap7_master) * 1]
set state [fp_macros RM_IHPSG13_1P_* $design(state_pattern) 1]

set long [fp_um [[[lindex $tables 0] getMaster] getWidth]]
set wide [fp_um [[[lindex $tables 0] getMaster] getHeight]]
set heap7_wide [fp_um [[$heap7 getMaster] getHeight]]
set state_h [fp_um [[$state getMaster] getHeight]]

# area: scan-inserted cell area, grown by what placement added to the first placed run, at the target utilization
lassign $design(core_margins) bottom top left right
set sizes [fp_scan_area $kit(scan_flop) $kit(plain_flops)]
set cell_area [expr {[dict get $sizes cells] * $design(placement_growth)}]
set needed [expr {$cell_area / $design(utilization) + [dict get $sizes macros]}]
set least [expr {2 * $long + $design(level_gap) + $state_h + $design(control_band_min)}]

# outline as frozen with the RTL; the derived width and height stay as a check that the cells still fit
namespace eval top {
  variable design
  source $::env(FLOW_DIR)/xcm_top/setup.tcl
}
lassign $design(outline) width part_h
set core_w [expr {$width - $left - $right}]
set core_h [expr {$part_h - $bottom - $top}]
if {$core_h < $least} {
  error "frozen core height [format %.2f $core_h] is below the memories' least [format %.2f $least]"
}
set utilization [expr {$cell_area / ($core_w * $core_h - [dict get $sizes macros])}]
if {abs($utilization - $design(utilization)) > $design(utilization_tolerance)} {
  error "cells fill [format %.1f [expr {100 * $utilization}]]% of the frozen core less its memories, planned\
    [expr {100 * $design(utilization)}]% within [expr {100 * $design(utilization_tolerance)}] points"
}
set design(die) [list 0 0 $width $part_h]
# The pitch goes up to an even count of grid steps, so that its half and the spacing lie on the grid too:
# the top's step of a whole number of pitches then leaves a channel of at least the least.
set top1_pitch [grid_snap [expr {($width + $top::design(channel_min)) / [dict get $design(grid) top1_count]}] 2 up]
dict set design(grid) top1_pitch [format %.3f $top1_pitch]
dict set design(grid) top1_spacing [format %.3f [expr {$top1_pitch / 2.0 - [dict get $design(grid) top1_width]}]]
grid_require "partition grid" [list $top1_pitch [dict get $design(grid) top1_spacing] [dict get $design(grid) top1_offset]]

# outline and rows
lassign $design(die) die_x0 die_y0 die_x1 die_y1
set core [list [expr {$die_x0 + $left}] [expr {$die_y0 + $bottom}] [expr {$die_x1 - $right}] [expr {$die_y1 - $top}]]
lassign $core core_x0 core_y0 core_x1 core_y1
initialize_floorplan -die_area $design(die) -core_area $core -site $kit(site)
kit_tracks

# heap at the south: level 8 west with its pins east, level 7 east with its pins west
set boxes {}
lappend boxes [fp_place_macro $heap8 $core_x0 $core_y0 R90]
lappend boxes [fp_place_macro $heap7 [fp_snap [expr {$core_x1 - $heap7_wide}] 0.48] $core_y0 R270]

# tables in two facing pairs, a compare channel inside each pair
set table_y [fp_snap [expr {$core_y0 + $long + $design(level_gap)}] 0.42]
set channel [expr {($core_x1 - $core_x0 - 4 * $wide - $design(back_gap)) / 2.0}]
set table_x [list $core_x0 \
  [expr {$core_x0 + $wide + $channel}] \
  [expr {$core_x0 + 2 * $wide + $channel + $design(back_gap)}] \
  [expr {$core_x1 - $wide}]]
foreach inst $tables x $table_x orient {R90 R270 R90 R270} {
  lappend boxes [fp_place_macro $inst [fp_snap $x 0.48] $table_y $orient]
}

# handle state in the control band's north-east corner, pins facing the band
set state_w [fp_um [[$state getMaster] getWidth]]
lappend boxes [fp_place_macro $state [fp_snap [expr {$core_x1 - $state_w}] 0.48] \
  [fp_snap [expr {$core_y1 - $state_h}] 0.42] R0]

set halos {}
foreach box $boxes {
  lappend halos [fp_grow $box $design(macro_halo)]
}
fp_cut_rows $halos 10.0

# each memory's own registers in a strip along its pins, which repair buffers may share
foreach inst [concat $tables $heap8 $heap7 $state] {
  set box [fp_box_um [$inst getBBox]]
  set wrapper [string range [$inst getName] 0 [expr {[string last . [$inst getName]] - 1}]]
  set side [expr {[$inst getOrient] eq "R90" ? "east" : [$inst getOrient] eq "R270" ? "west" : "south"}]
  lassign [fp_grow $box $design(macro_halo)] x0 y0 x1 y1
  lassign $box mx0 my0 mx1 my1
  switch $side {
    east {set strip [list $x1 $my0 [expr {$x1 + $design(register_strip)}] $my1]}
    west {set strip [list [expr {$x0 - $design(register_strip)}] $my0 $x0 $my1]}
    south {set strip [list $mx0 [expr {$y0 - $design(register_strip)}] $mx1 $y0]}
  }
  fp_region "registers_[$inst getId]" $strip [fp_cells_matching {} $wrapper.] INCLUSIVE
}

# pins
lassign $design(pin_span) from to
fp_edge_pins north $design(pin_layer) [fp_port_list $design(pin_order)] \
  [expr {$die_x0 + $from * ($die_x1 - $die_x0)}] [expr {$die_x0 + $to * ($die_x1 - $die_x0)}]
flow_check_all_pins_placed

# scan flops in before the grid
puts "scan flops swapped: [scan_swap $design(scan_enable)]"

# grid
grid_supplies
grid_partition $design(grid) [grid_masters [concat $tables $heap8 $heap7]] [grid_masters [list $state]]

grid_check

flow_floorplan_report "compare channel $channel" "frozen outline [format %.2f $width] x [format %.2f $part_h]" \
  "netlist cell area with scan flops [format %.0f [dict get $sizes cells]]" \
  "grown by $design(placement_growth) [format %.0f $cell_area]" \
  "core for [expr {100 * $design(utilization)}]% [format %.0f $needed], least height [format %.2f $least]" \
  "utilization of the core less its memories [format %.2f [expr {100 * $utilization}]]%"
flow_write floorplan
