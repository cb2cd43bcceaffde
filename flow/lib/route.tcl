set kit(rc_rules) $kit(platform)/rcx_patterns.rules
set kit(diode) sg13g2_antennanp
set kit(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# a diode in a new instance beside a point, tied to a net; legal placement moves it onto a row
proc route_diode {net name x y} {
  global kit
  set block [fp_block]
  set master [[ord::get_db] findMaster $kit(diode)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# Wires of the next level up that reach this block's inputs see no gate area in its abstract, so each input
# gets its own diode at the pin, in the region of the port's buffer if that has one.
proc route_input_diodes {} {
  set count 0
  foreach bterm [[fp_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [fp_pin_point $bterm] x y
    set diode [route_diode $net "port_diode_$count" $x $y]
    set others [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm getInst}] $diode]
    if {[llength $others] == 1} {
      set group [[lindex $others 0] getGroup]
      if {$group ne "NULL" && $group ne ""} {
        $group addInst $diode
      }
    }
    incr count
  }
  return $count
}

# Likewise for hardened blocks placed here: a diode beside each block input, and beside each gate that a
# block output drives.
proc route_block_diodes {} {
  set count 0
  foreach inst [[fp_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        route_diode $net "block_diode_$count" $x $y
        incr count
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {[$sink isOutputSignal] || [[$sink getInst] getMaster] eq $master} {
            continue
          }
          if {[[[$sink getInst] getMaster] isBlock]} {
            continue
          }
          lassign [[$sink getInst] getLocation] x y
          route_diode $net "block_diode_$count" $x $y
          incr count
        }
      }
    }
  }
  return $count
}

proc route_read {stage} {
  global design
  flow_read_stage $stage $design(place_corners)
  set ::clock_tree_built 1
  read_sdc [kit_file $::env(SDC_FILE)]
  flow_hook constraints
  kit_wires $design(place_corners) $design(min_layer) $design(max_layer)
  kit_dont_use
}

proc route_build {} {
  global design flow kit
  route_read clocked

  # boundary diodes
  set diodes [route_input_diodes]
  if {[info exists design(block_views)]} {
    incr diodes [route_block_diodes]
  }
  puts "boundary diodes: $diodes"
  detailed_placement
  global_connect

  # global route and repair on its wires
  global_route -congestion_report_file $flow(reports)/congestion.rpt
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $design(hold_margin)
  detailed_placement
  global_connect

  # Test mode opens paths that the functional constraints hold constant, such as the scan outputs, and
  # sign-off times them in its capture mode at the functional period: repair them under those constraints
  # too, then return to the functional ones.
  if {[info exists design(repair_modes)]} {
    set constraints [file dirname $::env(SDC_FILE)]
    foreach mode $design(repair_modes) {
      read_sdc [kit_file $constraints/$mode.sdc]
      flow_hook constraints
      estimate_parasitics -global_routing
      repair_timing -setup -repair_tns 100
    }
    read_sdc [kit_file $::env(SDC_FILE)]
    flow_hook constraints
    detailed_placement
    global_connect
  }

  global_route -congestion_report_file $flow(reports)/congestion.rpt
  estimate_parasitics -global_routing
  report_timing global_routed
  report_write global_routed.rpt [report_summary global_routed]
  flow_write global_routed

  # detailed route, then repair on extracted wires where the router offers it
  repair_antennas $kit(diode) -ratio_margin 10
  global_connect
  detailed_route -output_drc $flow(reports)/route_drc.rpt -verbose 0
  flow_hook routed

  route_finish routed
}

# fill, checks and the final files of a routed stage
proc route_finish {stage} {
  global design flow kit
  filler_placement $kit(fill_cells)
  global_connect
  check_placement
  check_antennas -report_file $flow(reports)/antenna_$stage.rpt
  flow_write $stage
  write_def $flow(build)/final.def
  route_report $stage
  write_verilog -remove_cells [concat $kit(fill_cells) $kit(diode)] $flow(build)/final.v
}

# the timer reads the extraction back from the written SPEF, each corner from its own copy
proc route_report {stage} {
  global design flow kit
  extract_parasitics -ext_model_file $kit(rc_rules)
  write_spef $flow(build)/final.spef
  foreach corner $design(place_corners) {
    read_spef -corner $corner [kit_corner_spef $flow(build)/final.spef $corner]
  }
  # The port budgets take their reference register from the clock arrivals at reading, so the constraints
  # are read again on the extracted wires and with the report's timer settings.
  flow_hook report required
  read_sdc [kit_file $::env(SDC_FILE)]
  report_timing $stage
  report_checks -path_delay min -group_path_count 20 -digits 3 > $flow(reports)/hold_$stage.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow(reports)/electrical_$stage.rpt
  report_write $stage.rpt [report_summary $stage]
}

# the last setup misses mended on the routed database: fill out, repair and reroute what changed, fill again
proc route_eco {} {
  global design flow kit
  route_read routed
  remove_fillers
  estimate_parasitics -placement
  flow_hook routed_eco required
  route_finish eco_routed
}
