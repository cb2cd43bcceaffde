source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/xcm_top/setup.tcl

flow_read_netlist {slow}

set partitions {}
foreach name $design(partitions) {
  set inst [[fp_block] findInst $name]
  if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] getName] ne $design(partition_master)} {
    error "no partition $name of $design(partition_master)"
  }
  lappend partitions $inst
}
set master [[lindex $partitions 0] getMaster]
set part_w [fp_um [$master getWidth]]
set part_h [fp_um [$master getHeight]]

# the channel follows from the partitions' TopMetal1 pitch: a whole number of pitches a step
set vdd_x {}
foreach mterm [$master getMTerms] {
  if {[$mterm getName] ne "VDD"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$master getHeight] / 2} {
        lappend vdd_x [fp_um [$box xMin]]
      }
    }
  }
}
set vdd_x [lsort -real $vdd_x]
set pitch [expr {[lindex $vdd_x 1] - [lindex $vdd_x 0]}]
set step [expr {ceil(($part_w + $design(channel_min)) / $pitch - 1e-6) * $pitch}]
set channel [expr {$step - $part_w}]
if {$channel < 0 || $channel > 40.0} {
  error "partition step $step leaves a channel of $channel um"
}

# outline: the partitions and the band's least height, widened or heightened to the aspect
set row_w [expr {4 * $part_w + 3 * $channel}]
set band_y0 [expr {ceil(($design(south_margin) + $part_h + $design(band_gap)) / 0.42 - 1e-6) * 0.42}]
set band_rows [expr {ceil($design(band_min) / 3.78 - 1e-6) * 3.78}]
set height [expr {$band_y0 + $band_rows + $design(north_margin)}]
set width [expr {$row_w + 2 * $design(side_margin_min)}]
if {$width >= $design(aspect) * $height} {
  set height [expr {$width / $design(aspect)}]
} else {
  set width [expr {$design(aspect) * $height}]
}
set width [expr {ceil($width / 0.48 - 1e-6) * 0.48}]
set height [expr {ceil($height / 0.42 - 1e-6) * 0.42}]
set side [fp_snap [expr {($width - $row_w) / 2.0}] 0.48]
set band_y1 [expr {$band_y0 + floor(($height - $design(north_margin) - $band_y0) / 3.78 + 1e-6) * 3.78}]
set band [list 9.6 $band_y0 [expr {$width - 9.6}] $band_y1]

# the core takes in the partitions, which it must hold; rows stay in the band
set core_y0 [expr {$band_y0 - floor(($band_y0 - 9.6) / 3.78) * 3.78}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 9.6 $core_y0 [expr {$width - 9.6}] $band_y1] \
  -site $kit(site)
kit_tracks
fp_cut_rows [list [list 0 0 $width $band_y0]] 10.0

set index 0
foreach inst $partitions {
  fp_place_macro $inst [expr {$side + $index * $step}] $design(south_margin) R0
  incr index
}

# keep-out for the process monitor: only TopMetal2 crosses it
set keepout [list [expr {$width - $design(keepout)}] [expr {$height - $design(keepout)}] $width $height]
fp_placement_blockage $keepout
fp_routing_obstruction $keepout $design(keepout_layers)
fp_cut_rows [list $keepout] 10.0

# pins
set north_end [expr {$width - $design(keepout) - 5.0}]
fp_edge_pins north $design(north_layer) [fp_port_list $design(north_order)] 10.0 $north_end
fp_edge_pins east $design(side_layer) [fp_port_list $design(east_order)] \
  [expr {$height - $design(keepout) - 2.0}] [expr {$band_y0 + 2.0}]
fp_edge_pins west $design(side_layer) [fp_port_list $design(west_order)] [expr {$band_y1 - 2.0}] [expr {$band_y0 + 2.0}]
flow_check_all_pins_placed

puts "scan flops swapped: [scan_swap $design(scan_enable)]"

# Regions of the band hold their modules' cells, and let other cells in: repair buffers added after
# placement landed in exclusive regions, which sign-off's placement check refuses.
set split [expr {$band_y1 - $design(upper_share) * ($band_y1 - $band_y0)}]
set east_end [expr {$width - $design(keepout)}]
set boxes {}
foreach {name place pins patterns} $design(regions) {
  switch $place {
    under {
      lassign [fp_pin_span $pins] low high
      set box [list $low $split $high $band_y1]
    }
    near {
      lassign [fp_pin_span $pins] low high
      set middle [expr {($low + $high) / 2.0}]
      set box [list [expr {$middle - $design(near_width) / 2.0}] $split [expr {$middle + $design(near_width) / 2.0}] $band_y1]
    }
    east {set box [list [expr {$east_end - $design(end_width)}] $band_y0 $east_end $split]}
    west {set box [list 9.6 $band_y0 [expr {9.6 + $design(end_width)}] $split]}
  }
  dict set boxes $name $box
}

# A region under pins gives way to a region near a pin that it overlaps: a cell in both would stand in a
# region that it does not belong to, which sign-off's placement check refuses.
foreach {name place pins patterns} $design(regions) {
  if {$place ne "under"} {
    continue
  }
  lassign [dict get $boxes $name] x0 y0 x1 y1
  foreach {other other_place - -} $design(regions) {
    if {$other_place ne "near"} {
      continue
    }
    lassign [dict get $boxes $other] near_x0 - near_x1 -
    if {$near_x0 < $x1 && $near_x1 > $x0} {
      if {($x0 + $x1) / 2.0 < ($near_x0 + $near_x1) / 2.0} {
        set x1 $near_x0
      } else {
        set x0 $near_x1
      }
    }
  }
  dict set boxes $name [list $x0 $y0 $x1 $y1]
}

foreach {name place pins patterns} $design(regions) {
  puts "region $name: [fp_region $name [dict get $boxes $name] [fp_cells_matching $patterns] INCLUSIVE] cells"
}

grid_supplies
set straps [grid_top $design(grid) $partitions $band $keepout $design(keepout_layers)]

grid_check

flow_floorplan_report "channel $channel" "side margin $side" "band [expr {$band_y1 - $band_y0}]" \
  "aspect [expr {$width / $height}]" "straps $straps"
flow_write floorplan
