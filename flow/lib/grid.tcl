proc grid_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# the kit's manufacturing grid in database units
proc grid_manufacturing {} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {$grid <= 0} {
    error "the technology gives no manufacturing grid"
  }
  return $grid
}

# microns on a multiple of the manufacturing grid, rounded, or up or down
proc grid_snap {value {multiple 1} {mode round}} {
  set step [expr {[grid_manufacturing] * $multiple}]
  set units [expr {double([fp_dbu $value]) / $step}]
  switch $mode {
    up {set units [expr {ceil($units - 1e-6)}]}
    down {set units [expr {floor($units + 1e-6)}]}
    default {set units [expr {round($units)}]}
  }
  return [fp_um [expr {wide($units) * $step}]]
}

proc grid_require {what values} {
  set grid [grid_manufacturing]
  foreach value $values {
    if {[fp_dbu $value] % $grid} {
      error "$what: $value um is off the manufacturing grid"
    }
  }
}

proc grid_masters {insts} {
  set names {}
  foreach inst $insts {
    lappend names [[$inst getMaster] getName]
  }
  return [lsort -unique $names]
}

# a turned memory's supply pins run east-west on Metal4, so the core's TopMetal1 crosses them: its pitch of
# under 19 um meets the array supply, which covers only 19 um of the 64x64's width;
# an upright one's run north-south and get Metal5 stripes of their own; memories go by master and orientation
proc grid_partition {settings turned upright} {
  dict with settings {}
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  # no Metal5 stripes over the logic: they block the rails' via stacks, and the grid's channel repair then runs for hours
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -spacing $top1_spacing -pitch $top1_pitch \
    -offset $top1_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  if {$turned ne {}} {
    define_pdn_grid -macro -name memory_turned -cells $turned -orient {R90 R270 MXR90 MYR90} \
      -halo $macro_halo -grid_over_boundary -voltage_domains CORE
    add_pdn_connect -grid memory_turned -layers {Metal4 TopMetal1}
  }
  if {$upright ne {}} {
    define_pdn_grid -macro -name memory_upright -cells $upright -orient {R0 R180 MX MY} \
      -halo $macro_halo -grid_over_boundary -voltage_domains CORE
    add_pdn_stripe -grid memory_upright -layer Metal5 -width $metal5_width -pitch $macro_metal5_pitch \
      -offset $macro_metal5_offset
    add_pdn_connect -grid memory_upright -layers {Metal4 Metal5}
    add_pdn_connect -grid memory_upright -layers {Metal5 TopMetal1}
  }
  pdngen
}

# full-length pin shapes of a placed block on one layer, in the top's microns
proc grid_block_pins {inst net_name layer_name} {
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] must stand upright"
  }
  lassign [$inst getLocation] origin_x origin_y
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name || [$box getDY] < [[$inst getMaster] getHeight] / 2} {
          continue
        }
        lappend boxes [list [fp_um [expr {[$box xMin] + $origin_x}]] [fp_um [expr {[$box yMin] + $origin_y}]] \
          [fp_um [expr {[$box xMax] + $origin_x}]] [fp_um [expr {[$box yMax] + $origin_y}]]]
      }
    }
  }
  return [lsort -real -index 0 $boxes]
}

proc grid_swire {net_name} {
  set net [[fp_block] findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    error "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    return $swire
  }
  return [odb::dbSWire_create $net ROUTED]
}

proc grid_wire {net_name layer_name box} {
  grid_require "$net_name $layer_name wire" $box
  lassign $box x0 y0 x1 y1
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbSBox_create [grid_swire $net_name] $layer [fp_dbu $x0] [fp_dbu $y0] [fp_dbu $x1] [fp_dbu $y1] STRIPE
}

# TopVia2 arrays over the overlap of two boxes, in pieces of at most twenty microns
proc grid_top_vias {net_name box} {
  global grid_via_cache
  lassign $box x0 y0 x1 y1
  set cut 0.9
  set space 1.06
  set lower 0.5
  set upper 0.55
  set pitch [expr {$cut + $space}]
  set width [expr {$x1 - $x0}]
  set columns [expr {int(floor(($width - 2 * $upper + $space) / $pitch))}]
  if {$columns < 1} {
    return 0
  }
  set made 0
  set piece 20.0
  for {set start $y0} {$start < $y1 - 1e-6} {set start [expr {$start + $piece}]} {
    set end [expr {min($start + $piece, $y1)}]
    set rows [expr {int(floor(($end - $start - 2 * $upper + $space) / $pitch))}]
    if {$rows < 1} {
      continue
    }
    set key $rows,$columns
    if {![info exists grid_via_cache($key)]} {
      set tech [[ord::get_db] getTech]
      set params [odb::dbViaParams]
      $params setCutLayer [$tech findLayer TopVia2]
      $params setBottomLayer [$tech findLayer TopMetal1]
      $params setTopLayer [$tech findLayer TopMetal2]
      $params setXCutSize [fp_dbu $cut]
      $params setYCutSize [fp_dbu $cut]
      $params setXCutSpacing [fp_dbu $space]
      $params setYCutSpacing [fp_dbu $space]
      $params setXBottomEnclosure [fp_dbu $lower]
      $params setYBottomEnclosure [fp_dbu $lower]
      $params setXTopEnclosure [fp_dbu $upper]
      $params setYTopEnclosure [fp_dbu $upper]
      $params setNumCutRows $rows
      $params setNumCutCols $columns
      set via [odb::dbVia_create [fp_block] "strap_via_${rows}x$columns"]
      $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
      $via setViaParams $params
      set grid_via_cache($key) $via
    }
    set x [fp_dbu [expr {($x0 + $x1) / 2.0}]]
    set y [fp_dbu [expr {($start + $end) / 2.0}]]
    # the overlap's centre may fall half a grid step off, so the array moves down onto the grid
    set grid [grid_manufacturing]
    odb::dbSBox_create [grid_swire $net_name] $grid_via_cache($key) [expr {$x - $x % $grid}] [expr {$y - $y % $grid}] STRIPE
    incr made
  }
  return $made
}

proc grid_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return $box
}

proc grid_inside {box area} {
  return [expr {[grid_overlap $box $area] ne {}}]
}

# supply shapes on the given layers go from an area; stripes that cross it keep their parts outside
proc grid_trim {area layers} {
  lassign $area ax0 ay0 ax1 ay1
  set box [list [fp_dbu $ax0] [fp_dbu $ay0] [fp_dbu $ax1] [fp_dbu $ay1]]
  lassign $box bx0 by0 bx1 by1
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[[fp_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$sbox getBlockVia]
          }
          set touched [expr {[[$via getBottomLayer] getName] in $layers || [[$via getTopLayer] getName] in $layers}]
          lassign [$sbox getViaXY] x y
          if {$touched && $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            odb::dbSBox_destroy $sbox
            incr removed
          }
          continue
        }
        set layer [$sbox getTechLayer]
        if {[$layer getName] ni $layers} {
          continue
        }
        set x0 [$sbox xMin]
        set y0 [$sbox yMin]
        set x1 [$sbox xMax]
        set y1 [$sbox yMax]
        if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} {
          continue
        }
        set type [$sbox getWireShapeType]
        set pieces {}
        if {$y0 < $by0} {lappend pieces [list $x0 $y0 $x1 $by0]}
        if {$y1 > $by1} {lappend pieces [list $x0 $by1 $x1 $y1]}
        set mid_y0 [expr {max($y0, $by0)}]
        set mid_y1 [expr {min($y1, $by1)}]
        if {$x0 < $bx0} {lappend pieces [list $x0 $mid_y0 $bx0 $mid_y1]}
        if {$x1 > $bx1} {lappend pieces [list $bx1 $mid_y0 $x1 $mid_y1]}
        odb::dbSBox_destroy $sbox
        incr removed
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$px1 - $px0 > 0 && $py1 - $py0 > 0} {
            odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $type
          }
        }
      }
    }
  }
  return $removed
}

# supply stripes of the grid generator on one layer
proc grid_stripes {net_name layer_name} {
  set boxes {}
  foreach swire [[[fp_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes [fp_box_um $sbox]
      }
    }
  }
  return $boxes
}

proc grid_tap {net_name box} {
  set block [fp_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  grid_require "$net_name tap" $box
  set bpin [odb::dbBPin_create $bterm]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer TopMetal2] [fp_dbu $x0] [fp_dbu $y0] [fp_dbu $x1] [fp_dbu $y1]
  $bpin setPlacementStatus FIRM
}

# a bar's parts outside the gaps, each gap a span in x
proc grid_cut {bar gaps} {
  lassign $bar x0 y0 x1 y1
  set pieces {}
  set start $x0
  foreach gap [lsort -real -index 0 $gaps] {
    lassign $gap low high
    if {$low > $start} {
      lappend pieces [list $start $y0 [expr {min($low, $x1)}] $y1]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $x1} {
    lappend pieces [list $start $y0 $x1 $y1]
  }
  return $pieces
}

proc grid_band {settings pitch top1_width top1_spacing offset} {
  dict with settings {}
  define_pdn_grid -name band -voltage_domains CORE
  add_pdn_stripe -grid band -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid band -layer TopMetal1 -width $top1_width -spacing $top1_spacing -pitch $pitch \
    -offset $offset
  add_pdn_stripe -grid band -layer TopMetal2 -width $top2_width -spacing $top2_spacing -pitch $top2_pitch \
    -offset $top2_offset
  add_pdn_connect -grid band -layers {Metal1 TopMetal1}
  add_pdn_connect -grid band -layers {TopMetal1 TopMetal2}
  pdngen
}

# the band's grid, its stripes in line with the partitions' TopMetal1 pins; over the partitions,
# north-south TopMetal2 straps on those pins; TopMetal2 bars in the south and north margins,
# reached by TopMetal1 where a strap of the other supply would cross a bar; taps on tabs at the die edge
proc grid_top {settings partitions band keepout keepout_layers} {
  dict with settings {}
  lassign $band bx0 by0 bx1 by1
  lassign [fp_box_um [[fp_block] getDieArea]] dx0 dy0 dx1 dy1

  set first [lindex $partitions 0]
  set vdd_pins [grid_block_pins $first VDD TopMetal1]
  set vss_pins [grid_block_pins $first VSS TopMetal1]
  if {[llength $vdd_pins] < 2 || [llength $vss_pins] < 1} {
    error "[$first getName] has too few supply pins on TopMetal1"
  }
  set pitch [expr {$band_multiple * ([lindex $vdd_pins 1 0] - [lindex $vdd_pins 0 0])}]
  set top1_width [expr {[lindex $vdd_pins 0 2] - [lindex $vdd_pins 0 0]}]
  set top1_spacing {}
  foreach pin $vss_pins {
    if {[lindex $pin 0] > [lindex $vdd_pins 0 2]} {
      set top1_spacing [expr {[lindex $pin 0] - [lindex $vdd_pins 0 2]}]
      break
    }
  }
  grid_require "partition supply pins" [concat {*}$vdd_pins {*}$vss_pins]
  set offset [fp_um [expr {([fp_dbu [lindex $vdd_pins 0 0]] - [fp_dbu $bx0]) % [fp_dbu $pitch]}]]

  # the generator places stripes off the offset given, so measure where the first one lands and set it again
  grid_band $settings $pitch $top1_width $top1_spacing $offset
  set first_stripe {}
  foreach stripe [lsort -real -index 0 [grid_stripes VDD TopMetal1]] {
    if {[lindex $stripe 3] > $by0 + 1.0} {
      set first_stripe [lindex $stripe 0]
      break
    }
  }
  set shift [expr {fmod($first_stripe - [lindex $vdd_pins 0 0], $pitch)}]
  if {abs($shift) > 0.001 && abs($shift - $pitch) > 0.001} {
    pdngen -ripup
    pdngen -reset
    set_voltage_domain -name CORE -power VDD -ground VSS
    set offset [fp_um [expr {([fp_dbu $offset] - [fp_dbu $shift] + 2 * [fp_dbu $pitch]) % [fp_dbu $pitch]}]]
    grid_band $settings $pitch $top1_width $top1_spacing $offset
  }

  # the core spans the partitions, the grid only the band
  grid_trim [list $dx0 $dy0 $dx1 $by0] {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  # The straps below reach strap_overlap into the band, where a band stripe of the other supply would
  # short them: the band's TopMetal2 starts above their reach.
  grid_trim [list $dx0 $by0 $dx1 [expr {$by0 + $strap_overlap + $top2_spacing}]] {TopMetal2}
  grid_trim $keepout $keepout_layers

  # bars: ground outside, power inside, at both edges
  set south(VSS) [list [expr {$dx0 + 2}] [expr {$dy0 + $bar_gap}] [expr {$dx1 - 2}] [expr {$dy0 + $bar_gap + $bar_width}]]
  set south(VDD) [list [expr {$dx0 + 2}] [expr {$dy0 + 2 * $bar_gap + $bar_width}] [expr {$dx1 - 2}] \
    [expr {$dy0 + 2 * $bar_gap + 2 * $bar_width}]]
  set north(VSS) [list [expr {$dx0 + 2}] [expr {$dy1 - $bar_gap - $bar_width}] [expr {$dx1 - 2}] [expr {$dy1 - $bar_gap}]]
  set north(VDD) [list [expr {$dx0 + 2}] [expr {$dy1 - 2 * $bar_gap - 2 * $bar_width}] [expr {$dx1 - 2}] \
    [expr {$dy1 - 2 * $bar_gap - $bar_width}]]

  # taps in pairs about even shares of the width, power to the west
  foreach net {VDD VSS} side {-1 1} {
    set tap_x($net) {}
    for {set i 0} {$i < $taps} {incr i} {
      set center [grid_snap [expr {$dx0 + ($i + 0.5) * ($dx1 - $dx0) / $taps}]]
      lappend tap_x($net) [expr {$center + $side * $tap_pair / 2.0}]
    }
  }

  # The ground bars break where a power tab passes them to the die edge. Each piece must then reach
  # the grid by vias of its own: the north piece east of the last power tab has one stub only, west of
  # the keep-out, which a power tab further east would cut off.
  set gaps {}
  foreach x $tap_x(VDD) {
    lappend gaps [list [expr {$x - $tab_width / 2.0 - $tab_space}] [expr {$x + $tab_width / 2.0 + $tab_space}]]
  }
  set held [dict create]
  foreach edge {south north} {
    set pieces($edge,VDD) [list [set ${edge}(VDD)]]
    set pieces($edge,VSS) [grid_cut [set ${edge}(VSS)] $gaps]
    foreach net {VDD VSS} {
      foreach piece $pieces($edge,$net) {
        grid_wire $net TopMetal2 $piece
        dict set held $piece 0
      }
    }
  }
  foreach edge {south north} {
    foreach x $tap_x(VSS) {
      set carried 0
      foreach piece $pieces($edge,VSS) {
        if {[lindex $piece 0] <= $x - $tab_width / 2.0 && [lindex $piece 2] >= $x + $tab_width / 2.0} {
          set carried 1
        }
      }
      if {!$carried} {
        error "the $edge VSS tab at x $x falls into a gap of the ground bar"
      }
    }
  }

  # straps over the partitions, and TopMetal1 down to the south bars
  set straps 0
  foreach inst $partitions {
    foreach net {VDD VSS} {
      set band_stripes [grid_stripes $net TopMetal1]
      set joined 0
      foreach pin [grid_block_pins $inst $net TopMetal1] {
        lassign $pin px0 py0 px1 py1
        set center [grid_snap [expr {($px0 + $px1) / 2.0}] 1 down]
        set strap [list [expr {$center - $strap_width / 2.0}] [expr {$py0 - $strap_south}] \
          [expr {$center + $strap_width / 2.0}] [expr {$by0 + $strap_overlap}]]
        grid_wire $net TopMetal2 $strap
        grid_top_vias $net $pin
        foreach stripe $band_stripes {
          set overlap [grid_overlap $strap $stripe]
          if {$overlap ne {}} {
            incr joined [grid_top_vias $net $overlap]
          }
        }
        set stub [list $px0 [lindex $south(VSS) 1] $px1 $py0]
        grid_wire $net TopMetal1 $stub
        grid_top_vias $net [grid_overlap $stub $strap]
        foreach piece $pieces(south,$net) {
          set overlap [grid_overlap $stub $piece]
          if {$overlap ne {}} {
            dict incr held $piece [grid_top_vias $net $overlap]
          }
        }
        incr straps
      }
      if {!$joined} {
        error "no $net strap of [$inst getName] meets a stripe of the band"
      }
    }
  }

  # band stripes up to the north bars, except through the keep-out
  foreach net {VDD VSS} {
    foreach stripe [grid_stripes $net TopMetal1] {
      lassign $stripe sx0 sy0 sx1 sy1
      if {$sy1 < $by1 - 10.0} {
        continue
      }
      set stub [list $sx0 [expr {$sy1 - 1.0}] $sx1 [lindex $north(VSS) 3]]
      if {[grid_inside $stub $keepout]} {
        continue
      }
      grid_wire $net TopMetal1 $stub
      foreach piece $pieces(north,$net) {
        set overlap [grid_overlap $stub $piece]
        if {$overlap ne {}} {
          dict incr held $piece [grid_top_vias $net $overlap]
        }
      }
    }
  }
  dict for {piece vias} $held {
    if {!$vias} {
      error "a supply bar piece at $piece has no via to the grid"
    }
  }

  # tabs from each bar out to the die edge; a pin is a tab's outer end, as deep as the ground bar's far side
  set depth [expr {$bar_gap + $bar_width}]
  foreach net {VDD VSS} {
    foreach x $tap_x($net) {
      set x0 [expr {$x - $tab_width / 2.0}]
      set x1 [expr {$x + $tab_width / 2.0}]
      grid_wire $net TopMetal2 [list $x0 $dy0 $x1 [lindex $south($net) 3]]
      grid_wire $net TopMetal2 [list $x0 [lindex $north($net) 1] $x1 $dy1]
      grid_tap $net [list $x0 $dy0 $x1 [expr {$dy0 + $depth}]]
      grid_tap $net [list $x0 [expr {$dy1 - $depth}] $x1 $dy1]
    }
  }
  return $straps
}

# every supply shape and pin joined and on the manufacturing grid, or the run stops here
proc grid_check {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set grid [grid_manufacturing]
  set off {}
  set shapes 0
  foreach net {VDD VSS} {
    set net_obj [[fp_block] findNet $net]
    foreach swire [$net_obj getSWires] {
      foreach sbox [$swire getWires] {
        incr shapes
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          set boxes [$via getBoxes]
        } else {
          set x 0
          set y 0
          set boxes [list $sbox]
        }
        foreach box $boxes {
          foreach value [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] {
            if {$value % $grid} {
              lappend off "$net [[$box getTechLayer] getName] at [fp_um $x] [fp_um $y]: [fp_box_um $box]"
              break
            }
          }
        }
      }
    }
    foreach bterm [[fp_block] getBTerms] {
      if {[$bterm getNet] ne $net_obj} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr shapes
          foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} {
              lappend off "$net pin [[$box getTechLayer] getName] [fp_box_um $box]"
              break
            }
          }
        }
      }
    }
  }
  if {$off ne {}} {
    error "[llength $off] of $shapes supply shapes off the manufacturing grid: [lrange $off 0 5]"
  }
  puts "supply shapes on the manufacturing grid: $shapes"
}
