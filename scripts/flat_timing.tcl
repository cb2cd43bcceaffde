# Times the whole chip flat, the top's netlist with every partition's own netlist and parasitics in place
# of its timing view, for one mode and one corner, and measures the clock's arrival at every register of
# both levels.

foreach name {MODE CORNER SDC TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF REPORT PLATFORM SRAM_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist}
array set cell_lib {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc need {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# one corner a session
read_liberty [need $::env(PLATFORM)/lib/$cell_lib($corner).lib]
foreach sram $srams {
  read_liberty [need $::env(SRAM_DIR)/lib/${sram}_$sram_lib($corner).lib]
}
read_verilog [need $::env(PART_NETLIST)]
read_verilog [need $::env(TOP_NETLIST)]
link_design xcm_top

set ::clock_tree_built 1
read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]
read_spef [need $::env(TOP_SPEF)]
foreach inst $partitions {
  read_spef -path $inst [need $::env(PART_SPEF)]
}

# nets that no parasitics reach are listed beside the report
report_parasitic_annotation -report_unannotated > $::env(REPORT).annotation

set out [open $::env(REPORT) w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "setup_wns [format %.3f [sta::worst_slack -max]]"
puts $out "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts $out "hold_wns [format %.3f [sta::worst_slack -min]]"
puts $out "hold_tns [format %.3f [sta::total_negative_slack -min]]"

# arrival of each clock's rising edge at the clock pins of registers that it triggers, by level
foreach clock [all_clocks] {
  set name [get_name $clock]
  array unset arrivals
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set full [get_full_name $pin]
    set level top
    foreach inst $partitions {
      if {[string match $inst/* $full]} {
        set level $inst
      }
    }
    lappend arrivals($level) $arrival
    lappend arrivals(all) $arrival
  }
  foreach level [lsort [array names arrivals]] {
    set values $arrivals($level)
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    puts $out [format "latency %s %s registers %d min %.3f max %.3f mean %.3f spread %.3f" \
      $name $level [llength $values] $min $max [expr {$sum / [llength $values]}] [expr {$max - $min}]]
  }
}
close $out

report_checks -path_delay max -group_path_count 10 -digits 3 > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 10 -digits 3 > $::env(REPORT).hold
report_clock_skew > $::env(REPORT).skew
