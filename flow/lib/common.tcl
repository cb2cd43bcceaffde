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

# A test mode's own constraints, read over the functional ones. Constraints read in a session only add to
# those before, so the functional exceptions would stay too, and their hold false paths from the reset ports
# and between the clocks hid the very checks that a hold mode's repair is for: each is taken back first.
# Every exception of the functional constraints starts at a port or a clock.
proc flow_read_mode_constraints {mode} {
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -from [all_clocks]
  read_sdc [kit_file [file dirname $::env(SDC_FILE)]/$mode.sdc]
  flow_hook constraints
}

# Hold repair in a test mode reaches its buffer limit while thousands of ends miss only the margin, and then
# leaves some short of it: the rst_n removal at the core reset synchronizer kept 0.036 ns at the tree and
# 0.002 ns after routing. Each end that an input port reaches short of the margin gets a delay cell at its pin,
# a round at a time, on parasitics estimated as given. A delay cell on a shared trunk does not last: the
# route stage's capture-mode setup repair took the hold repair's two off rst_n's and left the core reset
# synchronizer's removal 0.09 ns short in flat timing, so each cell here serves one end alone and is kept from
# later repair, which works under constraints that do not see its purpose.
proc flow_pad_port_ends {margin cell parasitics prefix {rounds 4}} {
  set index 0
  for {set round 0} {$round < $rounds} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend names [get_full_name [$path pin]]
    }
    set names [lsort -unique $names]
    puts "port ends short of the $margin ns hold margin, round $round: [llength $names]"
    if {$names eq {}} {
      return $index
    }
    foreach name $names {
      set slash [string last / $name]
      set inst [[fp_block] findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || $inst eq ""} {
        error "port end $name: no instance"
      }
      lassign [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getAvgXY] found x y
      set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [fp_um $x] [fp_um $y]] -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
      incr index
    }
    estimate_parasitics $parasitics
  }
  error "port ends still short of the $margin ns hold margin after $rounds rounds"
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
