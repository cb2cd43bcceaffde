# cells and rules from the flow's platform, which sign-off also reads; memories from the kit

foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(sram) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(tech_lef) $kit(platform)/lef/sg13g2_tech.lef
set kit(cell_lef) $kit(platform)/lef/sg13g2_stdcell.lef
set kit(site) CoreSite
set kit(corners) {slow typ fast}
set kit(cell_lib,slow) $kit(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit(cell_lib,typ) $kit(platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit(cell_lib,fast) $kit(platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit(sram_lib,slow) slow_1p08V_125C
set kit(sram_lib,typ) typ_1p20V_25C
set kit(sram_lib,fast) fast_1p32V_m55C
# wire capacitance of each corner against the extraction rules' nominal, as sign-off takes it
set kit(wire_cap,slow) 1.12
set kit(wire_cap,typ) 1.0
set kit(wire_cap,fast) 0.88

set kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set kit(tie_high) {sg13g2_tiehi L_HI}
set kit(tie_low) {sg13g2_tielo L_LO}
set kit(scan_flop) sg13g2_sdfrbp_1
set kit(lockup_latch) sg13g2_dllrq_1
set kit(port_buffer) sg13g2_buf_4
set kit(plain_flops) {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

proc kit_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# libraries: one Liberty set per corner, all views first
proc kit_read {corners srams {lefs {}} {libs {}}} {
  global kit
  read_lef -tech [kit_file $kit(tech_lef)]
  read_lef -library [kit_file $kit(cell_lef)]
  foreach sram $srams {
    read_lef -library [kit_file $kit(sram)/lef/$sram.lef]
  }
  foreach lef $lefs {
    read_lef -library [kit_file $lef]
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [kit_file $kit(cell_lib,$corner)]
    foreach sram $srams {
      read_liberty -corner $corner [kit_file $kit(sram)/lib/${sram}_$kit(sram_lib,$corner).lib]
    }
    foreach lib $libs {
      read_liberty -corner $corner [kit_file [string map [list %corner% $corner] $lib]]
    }
  }
}

# cells' own grid for the lower layers, the rule deck's pitches above
proc kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# the platform's wire values hold for one corner only unless repeated for each
proc kit_wires {corners min_layer max_layer} {
  global kit
  set in [open [kit_file $kit(platform)/setRC.tcl] r]
  set lines [split [read $in] \n]
  close $in
  foreach corner $corners {
    foreach line $lines {
      if {[regexp {^\s*set_(layer|wire)_rc\s} $line]} {
        eval $line -corner $corner
      }
    }
  }
  set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
  # No layer adjustments: global routing then counts its overflow against the tracks themselves, and
  # detailed routing finished clean, and sooner, without the reserve.
}

# the corner's copy of an extracted SPEF, with its capacitance unit scaled
proc kit_corner_spef {spef corner} {
  global kit
  set scale $kit(wire_cap,$corner)
  if {$scale == 1.0} {
    return [kit_file $spef]
  }
  set in [open [kit_file $spef] r]
  set text [read $in]
  close $in
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    error "$spef: no capacitance unit of 1 PF"
  }
  set path [file rootname $spef]_$corner.spef
  set out [open $path w]
  puts -nonewline $out $text
  close $out
  return $path
}

proc kit_dont_use {} {
  global kit
  set_dont_use [get_lib_cells $kit(dont_use)]
}
