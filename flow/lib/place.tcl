proc place_read {} {
  global design
  flow_read_stage floorplan $design(place_corners)
  flow_read_constraints
  kit_wires $design(place_corners) $design(min_layer) $design(max_layer)
  kit_dont_use
}

# wire length alone, to give the chains their order
proc place_spread {} {
  global design
  global_placement -density $design(place_density)
}

proc place_timing_driven {} {
  global design
  # timing weights and the placer's own repair come only late in the spread, and its resizing is not kept:
  # earlier, repair met cells still lying over the memories and stopped (RSZ-2008)
  global_placement -timing_driven -timing_driven_net_reweight_overflow {30 15} -keep_resize_below_overflow 0 \
    -density $design(place_density)
}

proc place_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Port buffering leaves out the ports that the functional constraints hold constant (scan enable, test
# mode, the gated scan outputs): each of these gets a buffer at its pin here. Clock ports keep their tree.
proc place_port_buffers {buffer_cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [[fp_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set insts [lmap iterm [$net getITerms] {$iterm getInst}]
    if {$insts eq {} || ([llength $insts] == 1 && [place_is_buffer [lindex $insts 0]])} {
      continue
    }
    set driver [scan_driver $net]
    if {$driver ne {} && [scan_is_tie [$driver getInst]]} {
      continue
    }
    lassign [fp_pin_point $bterm] x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -location [list [fp_um $x] [fp_um $y]] -buffer_name port_buffer -net_name port_buffer
    incr added
  }
  return $added
}

# the one buffer between each port and its logic, with the port
proc place_port_buffer_list {} {
  set found {}
  foreach bterm [[fp_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || $net eq ""} {
      continue
    }
    set insts [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $insts] == 1 && [place_is_buffer [lindex $insts 0]]} {
      lappend found [list $bterm [lindex $insts 0]]
    }
  }
  return $found
}

# each port's buffer goes to its pin and joins the region that holds the pin, so that the legalizer lets it
# stand there
proc place_buffers_to_pins {} {
  set moved 0
  foreach pair [place_port_buffer_list] {
    lassign $pair bterm inst
    lassign [fp_pin_point $bterm] x y
    fp_join_region [fp_region_at $x $y] $inst
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}

# A hardened block's output whose net reaches farther than the given span gets a buffer beside the pin:
# the block's timing view gives its output drivers a steep slope with load. Like a port's buffer, each joins
# the region that holds its pin, or the legalizer keeps it out of that region: such buffers had stood up to
# 850 um from their pins, and one partition output drove 0.31 pF against its view's limit of 0.30.
proc place_block_output_buffers {buffer_cell reach_um} {
  set added 0
  foreach inst [[fp_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [[$iterm getMTerm] getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set far 0
      foreach sink [$net getITerms] {
        if {$sink eq $iterm} {
          continue
        }
        lassign [$sink getAvgXY] found_sink sx sy
        if {$found_sink && abs($sx - $x) + abs($sy - $y) > [fp_dbu $reach_um]} {
          set far 1
        }
      }
      if {!$far} {
        continue
      }
      set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -location [list [fp_um $x] [fp_um $y]] \
        -buffer_name block_output -net_name block_output
      incr added
    }
  }
  foreach inst [place_block_output_buffer_list] {
    lassign [[$inst findITerm A] getAvgXY] found x y
    fp_join_region [fp_region_at $x $y] $inst
  }
  return $added
}

# the buffers at the blocks' outputs, by the name that they were given
proc place_block_output_buffer_list {} {
  set found {}
  foreach inst [[fp_block] getInsts] {
    if {[string match block_output* [$inst getName]] && [place_is_buffer $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# a buffer at every port, which sign-off asks for, then repair and legal placement
proc place_repair {} {
  global design kit
  buffer_ports -inputs -outputs
  if {[info exists design(buffer_held_ports)] && $design(buffer_held_ports)} {
    puts "ports buffered at their pins besides: [place_port_buffers $kit(port_buffer)]"
  }
  if {[info exists design(block_output_reach)]} {
    puts "block outputs buffered at their pins: [place_block_output_buffers $kit(port_buffer) $design(block_output_reach)]"
  }
  if {[info exists design(pin_regions)] && $design(pin_regions)} {
    puts "port buffers moved to their pins: [place_buffers_to_pins]"
  }
  estimate_parasitics -placement
  repair_design
  detailed_placement
  # Once legal, the port buffers stay beside their pins: left movable, repair pulled a scan input's buffer
  # 160 um along its net towards the chain's first register.
  if {[info exists design(pin_regions)] && $design(pin_regions)} {
    foreach pair [place_port_buffer_list] {
      [lindex $pair 1] setPlacementStatus FIRM
    }
    foreach inst [place_block_output_buffer_list] {
      $inst setPlacementStatus FIRM
    }
  }
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  detailed_placement
  optimize_mirroring
  check_placement
  estimate_parasitics -placement
}

proc place_reports {} {
  global design flow
  report_timing placed
  set text [report_summary placed]
  if {[info exists design(utilization)]} {
    append text \n[report_size $design(utilization)]
  }
  report_write placed.rpt $text
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow(reports)/electrical.rpt
}
