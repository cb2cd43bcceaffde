proc fp_block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc fp_dbu {microns} {
  return [expr {round($microns * [[fp_block] getDbUnitsPerMicron])}]
}

proc fp_um {dbu} {
  return [expr {double($dbu) / [[fp_block] getDbUnitsPerMicron]}]
}

proc fp_snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc fp_box_um {box} {
  return [list [fp_um [$box xMin]] [fp_um [$box yMin]] [fp_um [$box xMax]] [fp_um [$box yMax]]]
}

# macros by master and instance name, in name order
proc fp_macros {master_pattern {inst_pattern *} {count {}}} {
  set found {}
  foreach inst [[fp_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $inst_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {$count ne {} && [llength $found] != $count} {
    error "expected $count instances of $master_pattern named $inst_pattern, found [llength $found]"
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# lower left corner of the turned outline at x y
proc fp_place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[fp_dbu $x] - [$box xMin]}] [expr {[fp_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  return [fp_box_um [$inst getBBox]]
}

proc fp_grow {box halo} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# rows stay only where no box lies; pieces narrower than min_width go
proc fp_cut_rows {boxes min_width} {
  set block [fp_block]
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set rbox [$row getBBox]
    set free [list [list [$rbox xMin] [$rbox xMax]]]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {[fp_dbu $by1] <= [$rbox yMin] || [fp_dbu $by0] >= [$rbox yMax]} {
        continue
      }
      set cut_x0 [fp_dbu $bx0]
      set cut_x1 [fp_dbu $bx1]
      set pieces {}
      foreach piece $free {
        lassign $piece px0 px1
        if {$cut_x1 <= $px0 || $cut_x0 >= $px1} {
          lappend pieces $piece
          continue
        }
        if {$cut_x0 > $px0} {
          lappend pieces [list $px0 $cut_x0]
        }
        if {$cut_x1 < $px1} {
          lappend pieces [list $cut_x1 $px1]
        }
      }
      set free $pieces
    }
    if {[llength $free] == 1 && [lindex $free 0] eq [list [$rbox xMin] [$rbox xMax]]} {
      continue
    }
    set name [$row getName]
    set origin_x [$rbox xMin]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $free {
      lassign $piece px0 px1
      set first [expr {int(ceil(double($px0 - $origin_x) / $site_width))}]
      set last [expr {int(floor(double($px1 - $origin_x) / $site_width))}]
      set sites [expr {$last - $first}]
      if {$sites * $site_width < [fp_dbu $min_width]} {
        continue
      }
      odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $first * $site_width}] $y \
        $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

proc fp_placement_blockage {box} {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create [fp_block] [fp_dbu $x0] [fp_dbu $y0] [fp_dbu $x1] [fp_dbu $y1]
}

proc fp_routing_obstruction {box layers} {
  lassign $box x0 y0 x1 y1
  set tech [[ord::get_db] getTech]
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      error "no layer $name"
    }
    odb::dbObstruction_create [fp_block] $layer [fp_dbu $x0] [fp_dbu $y0] [fp_dbu $x1] [fp_dbu $y1]
  }
}

# port bits of a bus in index order, or the single bit
proc fp_bits {base} {
  set bits {}
  foreach bterm [[fp_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq {}} {
    error "no port $base"
  }
  set names {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend names [lindex $pair 1]
  }
  return $names
}

proc fp_port_list {bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[fp_bits $base]
  }
  return $names
}

# evenly spread pins along an edge from one coordinate to another, in list order
proc fp_edge_pins {edge layer names from to} {
  set die [fp_box_um [[fp_block] getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set layer_obj [[[ord::get_db] getTech] findLayer $layer]
  set pitch [fp_um [$layer_obj getPitch]]
  set step [expr {($to - $from) / double($count)}]
  if {abs($step) < 2 * $pitch} {
    error "[llength $names] pins do not fit on $edge between $from and $to"
  }
  set width [expr {2 * [fp_um [$layer_obj getWidth]]}]
  set depth 1.0
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [fp_snap [expr {$along + $pitch / 2.0}] $pitch]
    switch $edge {
      north {set location [list $along [expr {$dy1 - $depth / 2}]]; set size [list $width $depth]}
      south {set location [list $along [expr {$dy0 + $depth / 2}]]; set size [list $width $depth]}
      east {set location [list [expr {$dx1 - $depth / 2}] $along]; set size [list $depth $width]}
      west {set location [list [expr {$dx0 + $depth / 2}] $along]; set size [list $depth $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# cell and macro area of the netlist, with each plain flop counted as its scan twin
proc fp_scan_area {scan_flop plain_flops} {
  set db [ord::get_db]
  set scan [$db findMaster $scan_flop]
  set scan_area [expr {[fp_um [$scan getWidth]] * [fp_um [$scan getHeight]]}]
  set cells 0.0
  set macros 0.0
  foreach inst [[fp_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[fp_um [$master getWidth]] * [fp_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[lsearch -exact $plain_flops [$master getName]] >= 0} {
      set cells [expr {$cells + $scan_area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [dict create cells $cells macros $macros]
}

# standard cells whose names match a pattern, or begin with a prefix
proc fp_cells_matching {patterns {prefix {}}} {
  set found {}
  foreach inst [[fp_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {$prefix ne {} && [string first $prefix $name] == 0} {
      lappend found $inst
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# a box shrunk onto the sites and rows of the core, so that legal placement finds whole sites in it
proc fp_on_rows {box} {
  set block [fp_block]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_w [fp_um [$site getWidth]]
  set row_h [fp_um [$site getHeight]]
  lassign [fp_box_um [$block getCoreArea]] cx0 cy0
  lassign $box x0 y0 x1 y1
  set x0 [expr {$cx0 + ceil(($x0 - $cx0) / $site_w - 1e-6) * $site_w}]
  set x1 [expr {$cx0 + floor(($x1 - $cx0) / $site_w + 1e-6) * $site_w}]
  set y0 [expr {$cy0 + ceil(($y0 - $cy0) / $row_h - 1e-6) * $row_h}]
  set y1 [expr {$cy0 + floor(($y1 - $cy0) / $row_h + 1e-6) * $row_h}]
  return [list $x0 $y0 $x1 $y1]
}

# the cells go into a region of their own; other cells keep out of an exclusive one
proc fp_region {name box insts {type EXCLUSIVE}} {
  if {$insts eq {}} {
    error "region $name holds no cell"
  }
  set region [odb::dbRegion_create [fp_block] $name]
  $region setRegionType $type
  lassign [fp_on_rows $box] x0 y0 x1 y1
  odb::dbBox_create $region [fp_dbu $x0] [fp_dbu $y0] [fp_dbu $x1] [fp_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [llength $insts]
}

# the span of a set of pins along the die's edge
proc fp_pin_span {pattern} {
  set low {}
  set high {}
  foreach bterm [[fp_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [fp_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$low eq {} || $x < $low} {
        set low $x
      }
      if {$high eq {} || $x > $high} {
        set high $x
      }
    }
  }
  if {$low eq {}} {
    error "no pin matches $pattern"
  }
  return [list $low $high]
}

# a pin's centre brought into the core, where a cell beside it can stand, in database units
proc fp_pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[fp_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  return [list $x $y]
}

# A cell leaves its own region, if any, for the named one, or for none. The legalizer keeps every cell out
# of the regions that it does not belong to, whatever their type.
proc fp_join_region {name inst} {
  set old [$inst getGroup]
  if {$old ne "NULL" && $old ne ""} {
    $old removeInst $inst
  }
  if {$name eq {}} {
    return
  }
  set group [[fp_block] findGroup $name]
  if {$group eq "NULL" || $group eq ""} {
    error "no region $name"
  }
  $group addInst $inst
}

# the region whose boxes hold a point in database units, or none
# The region that holds a point, else the nearest within reach: a pin's point on the core's edge can lie in
# the margin between the core's edge and a region that starts a few microns inside it.
proc fp_region_at {x y {reach_um 20.0}} {
  set best {}
  set best_distance [fp_dbu $reach_um]
  foreach region [[fp_block] getRegions] {
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $best_distance || ($best eq {} && $distance == $best_distance)} {
        set best [$region getName]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Cells side by side on the free row nearest a west or north pin, after a gap kept at the core's edge for
# the port buffer: from the core's edge inwards beside a west pin, from the pin eastwards below a north one.
# Rows taken are kept in the named array. The cells are fixed there, in the region that holds the pin.
proc fp_line_up {bterm insts gap taken_name} {
  upvar $taken_name taken
  set block [fp_block]
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  lassign [fp_pin_point $bterm] px py
  set region [fp_region_at $px $py]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$pin xMax] <= [$core xMin]} {
      if {[$box xMin] == [$core xMin]} {
        lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]]
      }
    } elseif {[$pin yMin] >= [$core yMax]} {
      if {[$box yMax] <= [$core yMax] - $gap && [$box xMin] <= $px && [$box xMax] >= $px + $width} {
        lappend rows [list $row [expr {[$core yMax] - [$box yMax]}]]
      }
    } else {
      error "[$bterm getName] is on neither the west nor the north edge"
    }
  }
  foreach entry [lsort -integer -index 1 $rows] {
    set row [lindex $entry 0]
    set y [[$row getBBox] yMin]
    if {[info exists taken($y)]} {
      continue
    }
    set taken($y) 1
    if {[$pin xMax] <= [$core xMin]} {
      set x [expr {[$core xMin] + $gap}]
    } else {
      set row_x [[$row getBBox] xMin]
      set site [[$row getSite] getWidth]
      set x [expr {$row_x + ($px - $row_x + $site - 1) / $site * $site}]
    }
    foreach inst $insts {
      fp_join_region $region $inst
      $inst setOrient [$row getOrient]
      $inst setLocation 0 0
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    return
  }
  error "no free row beside [$bterm getName]"
}
