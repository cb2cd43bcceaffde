source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/route.tcl
source $::env(FLOW_DIR)/xcm_top/setup.tcl

# Edits of the routed top ahead of the ECO's timing repair, found by sign-off on the routed layout:
#
# - In capture mode the scan outputs keep half the period outside, and the chain that ended on the far
#   partition's last scan register missed that budget by 0.104 ns over 2.9 mm. Each chain now leaves its
#   segment through a lockup latch for one of its own top flops, the westmost that sits between two
#   flops of the same clock, so that a top register launches the scan output and the long wire from the
#   segment lies on the shift path. The chain lengths stay as they were.
# - Port buffering leaves out the ports that the functional constraints hold constant, among them the
#   scan outputs gated by test_mode; sign-off wants a buffer at each port that switches.
#
# The rest of the layout stays where it is: only new cells are legalized, and only changed nets rerouted.

proc eco_read_chains {path} {
  set chains {}
  set in [open $path r]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      lappend chains [list [lrange $line 1 end] {}]
    } elseif {[llength $line] > 0} {
      lset chains end 1 [concat [lindex $chains end 1] [list $line]]
    }
  }
  close $in
  return $chains
}

proc eco_write_chains {path chains} {
  set out [open $path w]
  foreach chain $chains {
    lassign $chain head items
    puts $out "chain [join $head { }]"
    # items are the lines as read, so names keep their escapes
    foreach item $items {
      puts $out "  [string trim $item]"
    }
  }
  close $out
}

proc eco_inst {name} {
  set inst [[fp_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no instance $name"
  }
  return $inst
}

# The westmost flop of the block clock whose neighbours in the chain are flops of that clock too, and
# whose output has the slack for the new wire to the scan output: its output net now runs to the west edge.
# Synchronizer stages are left out.
proc eco_pick_tail {items clock min_slack} {
  set best -1
  set best_x {}
  for {set i 1} {$i < [llength $items] - 1} {incr i} {
    set ok 1
    foreach j [list [expr {$i - 1}] $i [expr {$i + 1}]] {
      set item [lindex $items $j]
      if {[lindex $item 0] ne "flop" || [lindex $item 2] ne $clock} {
        set ok 0
      }
    }
    set name [lindex $items $i 1]
    if {!$ok || [lindex $items $i 3] != 0 || [string match {*u_sync.*} $name]} {
      continue
    }
    set slack [get_property [get_pins "[string map {[ \\[ ] \\]} $name]/Q"] slack_max]
    if {![string is double -strict $slack] || $slack < $min_slack} {
      continue
    }
    set x [lindex [[eco_inst [lindex $items $i 1]] getLocation] 0]
    if {$best < 0 || $x < $best_x} {
      set best $i
      set best_x $x
    }
  }
  if {$best < 0} {
    error "no flop of $clock between two others of it to end the chain"
  }
  return $best
}

proc eco_is_diode {iterm} {
  global kit
  return [expr {[[[$iterm getInst] getMaster] getName] eq $kit(diode)}]
}

set eco_changed_nets {}
set eco_new_insts {}

proc eco_touch {net} {
  global eco_changed_nets
  if {$net ne "NULL" && $net ne "" && [lsearch -exact $eco_changed_nets $net] < 0} {
    lappend eco_changed_nets $net
  }
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  eco_touch $net
  scan_reconnect $iterm $net
}

# Leaves of the clock tree, with their sinks: a lockup latch takes its clock from the nearest leaf of
# the block clock that has room under the fanout limit, since the tail's own leaf may be full.
proc eco_clock_leaves {clock} {
  set leaves {}
  foreach inst [[fp_block] getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_${clock}\$" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        lassign [$inst getLocation] x y
        lappend leaves [list $net [expr {[llength [$net getITerms]] - 1}] $x $y]
      }
    }
  }
  if {$leaves eq {}} {
    error "no leaf buffers of the tree of $clock"
  }
  return $leaves
}

proc eco_clock_leaf {inst fanout_limit} {
  global eco_leaves
  lassign [$inst getLocation] x y
  set best -1
  set best_distance {}
  set index 0
  foreach leaf $eco_leaves {
    lassign $leaf net sinks lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$sinks < $fanout_limit && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no leaf of the clock tree has room for another sink"
  }
  lset eco_leaves $best 1 [expr {[lindex $eco_leaves $best 1] + 1}]
  return [lindex $eco_leaves $best 0]
}

proc eco_scan_tails {chains} {
  global design eco_new_insts
  set result {}
  set index 0
  foreach chain $chains {
    lassign $chain head items
    set last [lindex $items end]
    if {[lindex $last 0] ne "segment"} {
      error "chain $index does not end on a partition segment"
    }
    lassign $last - partition segment -
    set pick [eco_pick_tail $items $design(block_clock) $design(scan_tail_slack)]
    set tail [lindex $items $pick 1]
    set tail_inst [eco_inst $tail]
    set next_inst [eco_inst [lindex $items [expr {$pick + 1}] 1]]

    # the chain closes over the tail's place
    set in_net [[scan_pin $tail_inst SCD] getNet]
    eco_connect [scan_pin $next_inst SCD] $in_net

    # the scan output's gate leaves the segment for the tail
    set part_inst [eco_inst $partition]
    set segment_net [[scan_pin $part_inst "scan_out\[$segment\]"] getNet]
    set tail_net [scan_pin_net $tail_inst Q]
    set diodes {}
    set moved 0
    foreach iterm [$segment_net getITerms] {
      if {[$iterm getInst] == $part_inst} {
        continue
      }
      if {[eco_is_diode $iterm]} {
        lappend diodes [$iterm getInst]
        continue
      }
      eco_connect $iterm $tail_net
      incr moved
    }
    if {$moved == 0} {
      error "chain $index: the segment's output reaches no gate"
    }

    # lockup latch after the segment, beside the tail; the segment's diode goes with the latch's input
    set latches 0
    foreach item $items {
      if {[lindex $item 0] eq "latch"} {
        incr latches
      }
    }
    lassign [scan_lockup $index [incr latches] $tail_inst $segment_net] latch latch_net
    lappend eco_new_insts $latch [[fp_block] findInst "[$latch getName]_tie"]
    set gate [scan_pin $latch GATE_N]
    $gate disconnect
    set leaf_net [eco_clock_leaf $tail_inst $design(clock_cluster_size)]
    $gate connect $leaf_net
    eco_touch $leaf_net
    eco_touch [[scan_pin $latch RESET_B] getNet]
    eco_connect [scan_pin $tail_inst SCD] $latch_net
    foreach diode $diodes {
      $diode setLocation {*}[$tail_inst getLocation]
      $diode setPlacementStatus PLACED
      lappend eco_new_insts $diode
    }

    set items [concat [lreplace $items $pick $pick] \
      [list [list latch [$latch getName] $design(block_clock)] [lindex $items $pick]]]
    lappend result [list $head $items]
    incr index
  }
  return $result
}

# a buffer beside each output port that a cell other than a buffer drives
proc eco_port_buffers {buffer_cell} {
  global eco_new_insts
  set added 0
  foreach bterm [[fp_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set driver [scan_driver $net]
    if {$driver eq {}} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] || [scan_is_tie [$driver getInst]]} {
      continue
    }
    lassign [route_bterm_point $bterm] x y
    set before [[fp_block] getInsts]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -location [list [fp_um $x] [fp_um $y]] -buffer_name port_buffer -net_name port_buffer]
    set inst [[fp_block] findInst [get_full_name $buffer]]
    lappend eco_new_insts $inst
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
    incr added
  }
  return $added
}

route_read routed
remove_fillers
estimate_parasitics -placement
# setup slack that a tail flop's output keeps for the wire to the scan output, in ns
set design(scan_tail_slack) 3.0

# the routed nets as the router left them, so that only the nets changed here are routed again
global_route -start_incremental

set eco_leaves [eco_clock_leaves $design(block_clock)]
set chains [eco_scan_tails [eco_read_chains $flow(build)/scan_chains.txt]]
eco_write_chains $flow(build)/scan_chains_final.txt $chains
puts "scan chains ended on top flops: [llength $chains]"
puts "port buffers added: [eco_port_buffers sg13g2_buf_4]"

# only the new cells move into legal places
set locked {}
foreach inst [[fp_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
global_connect
set rerouted 0
foreach net $eco_changed_nets {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $flow(reports)/congestion_eco.rpt
detailed_route -output_drc $flow(reports)/route_drc_eco_edits.rpt -verbose 0

estimate_parasitics -placement
flow_hook routed_eco required
route_finish eco_routed
