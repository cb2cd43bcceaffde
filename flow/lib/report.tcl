# cell area apart from memories, hardened blocks, fill and decap
proc report_areas {} {
  set block [fp_block]
  set cells 0.0
  set count 0
  set macros 0.0
  set scan 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[fp_um [$master getWidth]] * [fp_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {_(fill|decap)_} [$master getName]]} {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match *sdfrbp* [$master getName]]} {
        incr scan
      }
    }
  }
  set core [fp_box_um [$block getCoreArea]]
  lassign $core x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  return [dict create cells $count scan_flops $scan cell_area $cells macro_area $macros core_area $core_area \
    core_width [expr {$x1 - $x0}] core_height [expr {$y1 - $y0}] \
    utilization [expr {$cells / ($core_area - $macros)}]]
}

proc report_write {name text} {
  global flow
  set out [open $flow(reports)/$name w]
  puts $out $text
  close $out
  puts $text
}

proc report_area_text {} {
  set areas [report_areas]
  set lines {}
  foreach key {cells scan_flops cell_area macro_area core_area core_width core_height utilization} {
    set value [dict get $areas $key]
    if {[string is integer $value]} {
      lappend lines [format "%-12s %d" $key $value]
    } else {
      lappend lines [format "%-12s %.3f" $key $value]
    }
  }
  return [join $lines \n]
}

proc flow_floorplan_report {args} {
  set lines {}
  set die [fp_box_um [[fp_block] getDieArea]]
  lappend lines "die [format {%.2f %.2f %.2f %.2f} {*}$die]"
  foreach inst [[fp_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend lines "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [format {%.2f %.2f %.2f %.2f} {*}[fp_box_um [$inst getBBox]]]"
    }
  }
  foreach value $args {
    lappend lines "note $value"
  }
  lappend lines [report_area_text]
  report_write floorplan.rpt [join $lines \n]
}

# the core height that gives the target utilization at this cell area and the fixed width
proc report_size {target} {
  set areas [report_areas]
  set needed [expr {[dict get $areas cell_area] / $target + [dict get $areas macro_area]}]
  set height [expr {$needed / [dict get $areas core_width]}]
  return [format "target %.2f: core area %.0f um2, core height %.2f um at width %.2f um (now %.2f)" \
    $target $needed $height [dict get $areas core_width] [dict get $areas core_height]]
}

proc report_timing {stage} {
  global flow
  set path $flow(reports)/timing_$stage.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 -format full_clock_expanded > $path
  report_checks -path_delay max -group_path_count 200 -format end -digits 3 >> $path
}

proc report_summary {stage} {
  set lines {}
  lappend lines "stage $stage"
  lappend lines "wns_slow [format %.3f [sta::worst_slack -max]]"
  lappend lines "tns_slow [format %.3f [sta::total_negative_slack -max]]"
  lappend lines "hold_wns [format %.3f [sta::worst_slack -min]]"
  lappend lines "hold_tns [format %.3f [sta::total_negative_slack -min]]"
  lappend lines [report_area_text]
  return [join $lines \n]
}

proc report_image {path} {
  if {[info commands save_image] eq {}} {
    puts "no picture: this build has no image writer"
    return
  }
  save_image -width 1200 $path
}
