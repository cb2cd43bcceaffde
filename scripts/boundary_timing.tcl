# Worst setup and hold slack through every partition pin, for one mode and one corner, with the partitions
# either as their timing views (VIEWS=1) or flat, as their netlists with their own parasitics.

foreach name {MODE CORNER SDC TOP_NETLIST TOP_SPEF PLATFORM SRAM_DIR VIEWS OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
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

read_liberty [need $::env(PLATFORM)/lib/$cell_lib($corner).lib]
if {$::env(VIEWS)} {
  read_liberty [need $::env(PART_LIB)]
} else {
  foreach sram $srams {
    read_liberty [need $::env(SRAM_DIR)/lib/${sram}_$sram_lib($corner).lib]
  }
  read_verilog [need $::env(PART_NETLIST)]
}
read_verilog [need $::env(TOP_NETLIST)]
link_design xcm_top

set ::clock_tree_built 1
read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]
read_spef [need $::env(TOP_SPEF)]
if {!$::env(VIEWS)} {
  foreach inst $partitions {
    read_spef -path $inst [need $::env(PART_SPEF)]
  }
}

# Through the views an input pin ends its paths and an output pin starts them at the block's clock; flat,
# both are points on longer paths.
proc worst {pin direction delay} {
  if {$::env(VIEWS) && $direction eq "input"} {
    set ends [find_timing_paths -to $pin -path_delay $delay]
  } else {
    set ends [find_timing_paths -through $pin -path_delay $delay]
  }
  if {[llength $ends] == 0} {
    return {}
  }
  return [get_property [lindex $ends 0] slack]
}

set out [open $::env(OUT) w]
puts $out "# mode $::env(MODE) corner $corner views $::env(VIEWS)"
foreach inst $partitions {
  foreach pin [get_pins $inst/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set setup [worst $pin $direction max]
    set hold [worst $pin $direction min]
    puts $out [format "%s %s %s %s" [get_full_name $pin] $direction \
      [expr {$setup eq {} ? "-" : [format %.4f $setup]}] [expr {$hold eq {} ? "-" : [format %.4f $hold]}]]
  }
}
close $out
