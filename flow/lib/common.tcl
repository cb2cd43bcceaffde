foreach name {FLOW_DIR BUILD_DIR NETLIST} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set flow(dir) $::env(FLOW_DIR)
set flow(build) $::env(BUILD_DIR)
set flow(reports) $flow(build)/reports
if {[info exists ::env(VIEWS_DIR)]} {
  set flow(views) $::env(VIEWS_DIR)
}
file mkdir $flow(reports)

source $flow(dir)/lib/kit.tcl
source $flow(dir)/lib/floorplan.tcl
source $flow(dir)/lib/scan.tcl
source $flow(dir)/lib/grid.tcl
source $flow(dir)/lib/report.tcl

if {[info exists ::env(THREADS)]} {
  ord::set_thread_count $::env(THREADS)
}

# steps of the router's own, kept with the tools; a required one that is missing stops the stage
proc flow_hook {name {need optional}} {
  set path {}
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set path $::env(LAYOUT_HOOKS)/$name.tcl
  }
  if {$path ne {} && [file readable $path]} {
    puts "hook $name: $path"
    uplevel #0 [list source $path]
  } elseif {$need eq "required"} {
    error "no hook $name in [expr {$path eq {} ? {LAYOUT_HOOKS, which is not set} : [file dirname $path]}]"
  } else {
    puts "hook $name: none"
  }
}

proc flow_libraries {corners} {
  global design flow
  set lefs {}
  set libs {}
  if {[info exists design(block_views)]} {
    foreach block $design(block_views) {
      lappend lefs $flow(views)/$block.lef
      lappend libs $flow(views)/${block}_%corner%.lib
    }
  }
  kit_read $corners $design(srams) $lefs $libs
}

proc flow_read_netlist {corners} {
  global design
  flow_libraries $corners
  read_verilog [kit_file $::env(NETLIST)]
  link_design $design(name)
}

proc flow_read_stage {stage corners} {
  global flow
  flow_libraries $corners
  read_db [kit_file $flow(build)/$stage.odb]
}

# ideal clocks before the tree; the constraints carry the on-chip variation
proc flow_read_constraints {{sdc {}}} {
  if {$sdc eq {}} {
    set sdc $::env(SDC_FILE)
  }
  set ::clock_tree_built 0
  read_sdc [kit_file $sdc]
  unset_propagated_clock [all_clocks]
}

proc flow_write {stage} {
  global flow
  write_db $flow(build)/$stage.odb
  write_def $flow(build)/$stage.def
}

proc flow_check_all_pins_placed {} {
  set missing {}
  foreach bterm [[fp_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {$missing ne {}} {
    error "pins left unplaced: [lrange $missing 0 20]"
  }
}
