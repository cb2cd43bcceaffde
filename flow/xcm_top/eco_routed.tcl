source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/route.tcl
source $::env(FLOW_DIR)/xcm_top/setup.tcl

# Edits of the routed top ahead of the ECO's timing repair, found by sign-off on the routed layout:
#
# - In capture mode the scan outputs keep half the period outside, and the chain that ended on the far
#   partition's last scan register missed that budget by 0.104 ns over 2.9 mm. Each chain now leaves its
#   segment through a lockup latch for a top flop by the west-edge scan pins, so that a register beside
#   its pin launches the scan output and the long wires lie on the shift path. A chain whose own flops
#   are far east takes its tail from a western chain and gives that chain one of its own in exchange,
#   so that every chain keeps its length.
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

# Flops that may move within the chains: of the block clock, between two flops of that clock, outside
# synchronizers, and with the setup slack at their output for a new wire to the scan output. Each is
# {chain index name x y}.
proc eco_tail_candidates {chains clock min_slack} {
  set candidates {}
  set chain 0
  foreach entry $chains {
    set items [lindex $entry 1]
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
      lassign [[eco_inst $name] getLocation] x y
      lappend candidates [list $chain $i $name $x $y]
    }
    incr chain
  }
  return $candidates
}

# a position is free if neither it nor a neighbour in its chain is taken
proc eco_free {taken chain index} {
  foreach i [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {[dict exists $taken $chain,$i]} {
      return 0
    }
  }
  return 1
}

# Tails: the westmost candidates, given to the chains in the order of their scan outputs along the west
# edge. A tail taken from another chain is paid back with the receiving chain's own westmost candidate at
# the tail's old place, so that every chain keeps its length. Returns {chain tail_name swap_name} per chain.
proc eco_plan_tails {chains clock min_slack} {
  set count [llength $chains]
  set candidates [lsort -integer -index 3 [eco_tail_candidates $chains $clock $min_slack]]
  set taken {}
  set tails {}
  foreach candidate $candidates {
    lassign $candidate chain index
    if {[llength $tails] == $count} {
      break
    }
    if {[eco_free $taken $chain $index]} {
      dict set taken $chain,$index 1
      lappend tails $candidate
    }
  }
  if {[llength $tails] < $count} {
    error "only [llength $tails] flops can end the $count chains"
  }
  set pins {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [[fp_block] findBTerm "scan_out\[$chain\]"]
    lappend pins [list $chain [[$bterm getBBox] yMin]]
  }
  set plan {}
  foreach pin [lsort -integer -index 1 $pins] tail [lsort -integer -index 4 $tails] {
    set chain [lindex $pin 0]
    set swap {}
    if {[lindex $tail 0] != $chain} {
      foreach candidate $candidates {
        lassign $candidate owner index name
        if {$owner == $chain && [eco_free $taken $owner $index]} {
          dict set taken $owner,$index 1
          set swap $name
          break
        }
      }
      if {$swap eq {}} {
        error "chain $chain has no flop to give for its tail"
      }
    }
    dict set plan $chain [list [lindex $tail 0] [lindex $tail 2] $swap]
  }
  return $plan
}

proc eco_item_index {items name} {
  set index 0
  foreach item $items {
    if {[lindex $item 0] eq "flop" && [lindex $item 1] eq $name} {
      return $index
    }
    incr index
  }
  error "no flop $name in the chain"
}

# the chain closes over a flop's place
proc eco_bypass {items name} {
  set index [eco_item_index $items $name]
  set inst [eco_inst $name]
  set next [eco_inst [lindex $items [expr {$index + 1}] 1]]
  eco_connect [scan_pin $next SCD] [[scan_pin $inst SCD] getNet]
  eco_scan_load $next SCD
  return [lreplace $items $index $index]
}

# a flop of another chain takes a flop's place
proc eco_replace {items name other} {
  set index [eco_item_index $items $name]
  set inst [eco_inst $name]
  set other_inst [eco_inst $other]
  set next [eco_inst [lindex $items [expr {$index + 1}] 1]]
  eco_connect [scan_pin $other_inst SCD] [[scan_pin $inst SCD] getNet]
  eco_connect [scan_pin $next SCD] [scan_pin_net $other_inst Q]
  eco_scan_load $other_inst SCD
  eco_scan_load $next SCD
  return $items
}

proc eco_is_diode {iterm} {
  global kit
  return [expr {[[[$iterm getInst] getMaster] getName] eq $kit(diode)}]
}

set eco_changed_nets {}
set eco_new_insts {}

# nets by name, since some are taken out later
proc eco_touch {net} {
  global eco_changed_nets
  if {$net ne "NULL" && $net ne ""} {
    dict set eco_changed_nets [$net getName] 1
  }
}

# the scan connections made here, as {instance pin} by name, for the repeaters of the long ones
set eco_scan_loads {}
proc eco_scan_load {inst pin} {
  global eco_scan_loads
  lappend eco_scan_loads [list [$inst getName] $pin]
}

proc eco_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A scan connection longer than a short hop gets a buffer beside its driver and one every millimetre
# after it, so that the driver sees little more than before; the functional loads of the driver stay
# where they are.
proc eco_buffer_long_branches {buffer_cell pitch_um} {
  global eco_scan_loads eco_new_insts
  set added 0
  foreach load $eco_scan_loads {
    lassign $load inst_name pin
    set inst [eco_inst $inst_name]
    set iterm [scan_pin $inst $pin]
    set driver [scan_driver [$iterm getNet]]
    if {$driver eq {}} {
      error "$inst_name/$pin has no driver"
    }
    lassign [eco_point $driver] x0 y0
    lassign [eco_point $iterm] x1 y1
    set length [fp_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$length < 0.4 * $pitch_um} {
      continue
    }
    set count [expr {int($length / $pitch_um) + 1}]
    for {set i 0} {$i < $count} {incr i} {
      set x [fp_um [expr {$x0 + ($x1 - $x0) * $i / $count}]]
      set y [fp_um [expr {$y0 + ($y1 - $y0) * $i / $count}]]
      set buffer [insert_buffer -buffer_cell $buffer_cell \
        -load_pins [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin"] -location [list $x $y] \
        -buffer_name scan_repeater -net_name scan_repeater]
      set new [eco_inst [get_full_name $buffer]]
      lappend eco_new_insts $new
      foreach pin_iterm [$new getITerms] {
        eco_touch [$pin_iterm getNet]
      }
      incr added
    }
  }
  return $added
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

proc eco_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc eco_is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc eco_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# the repeaters that drive a net, back to the first other driver: {repeaters driver_iterm}
proc eco_trace_back {net} {
  set repeaters {}
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq {} || ![eco_is_repeater [$driver getInst]]} {
      return [list $repeaters $driver]
    }
    lappend repeaters [$driver getInst]
    set net [[eco_input [$driver getInst]] getNet]
  }
}

# The scan output's gate and the repeaters between it and its port, which timing repair put where the
# chain used to end, go: the port hangs on the gate, which moves beside the port, and gets its own
# buffer later. Returns the gate.
proc eco_gate_to_port {port} {
  global eco_new_insts
  set bterm [[fp_block] findBTerm $port]
  set port_net [$bterm getNet]
  lassign [eco_trace_back $port_net] repeaters driver
  if {$driver eq {}} {
    error "$port has no driving gate"
  }
  set inversions 0
  foreach inst $repeaters {
    incr inversions [eco_is_inverter $inst]
  }
  if {$inversions % 2} {
    error "$port: the repeaters before it invert"
  }
  set gate [$driver getInst]
  if {[llength $repeaters] > 0} {
    set gate_net [$driver getNet]
    eco_touch $gate_net
    eco_touch $port_net
    $bterm disconnect
    foreach inst $repeaters {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
          $iterm disconnect
          if {$net != $gate_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
    }
    $bterm connect $gate_net
  }
  lassign [route_bterm_point $bterm] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend eco_new_insts $gate
  foreach iterm [$gate getITerms] {
    eco_touch [$iterm getNet]
  }
  return $gate
}

# the gate's input that the segment reaches, through repeaters that keep its polarity
proc eco_chain_input {gate part_inst segment} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [eco_trace_back [$iterm getNet]] repeaters driver
    if {$driver ne {} && [$driver getInst] == $part_inst && [[$driver getMTerm] getName] eq "scan_out\[$segment\]"} {
      set inversions 0
      foreach inst $repeaters {
        incr inversions [eco_is_inverter $inst]
      }
      if {$inversions % 2} {
        error "[$gate getName]: the segment reaches it inverted"
      }
      return $iterm
    }
  }
  error "[$gate getName]: no input reached from segment $segment of [$part_inst getName]"
}

proc eco_scan_tails {chains} {
  global design eco_new_insts
  set plan [eco_plan_tails $chains $design(block_clock) $design(scan_tail_slack)]
  set items_of {}
  set lines {}
  set index 0
  foreach chain $chains {
    dict set items_of $index [lindex $chain 1]
    foreach item [lindex $chain 1] {
      if {[lindex $item 0] eq "flop"} {
        dict set lines [lindex $item 1] $item
      }
    }
    incr index
  }
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    lassign [dict get $plan $index] owner tail swap
    set items [dict get $items_of $index]
    set last [lindex $items end]
    if {[lindex $last 0] ne "segment"} {
      error "chain $index does not end on a partition segment"
    }
    lassign $last - partition segment -
    set tail_inst [eco_inst $tail]

    # the tail leaves its place; from another chain, the swap flop leaves this chain and takes it
    if {$swap eq {}} {
      set items [eco_bypass $items $tail]
    } else {
      set items [eco_bypass $items $swap]
      set other [eco_replace [dict get $items_of $owner] $tail $swap]
      set at [eco_item_index $other $tail]
      dict set items_of $owner [lreplace $other $at $at [dict get $lines $swap]]
    }

    # The scan output's gate moves beside its port and takes the tail; what reached the gate from the
    # segment now feeds the lockup latch
    set part_inst [eco_inst $partition]
    set gate [eco_gate_to_port "scan_out\[$index\]"]
    set input [eco_chain_input $gate $part_inst $segment]
    set segment_net [$input getNet]
    set tail_net [scan_pin_net $tail_inst Q]
    eco_connect $input $tail_net

    # lockup latch after the segment, beside the tail, on the nearest clock leaf with room; where the
    # segment reaches it without a repeater, the diodes beside the gate go with it
    set diodes {}
    foreach iterm [$segment_net getITerms] {
      if {[eco_is_diode $iterm]} {
        lappend diodes [$iterm getInst]
      }
    }
    set direct [expr {[scan_driver $segment_net] ne {} && [[scan_driver $segment_net] getInst] == $part_inst}]
    set latches 0
    foreach item $items {
      if {[lindex $item 0] eq "latch"} {
        incr latches
      }
    }
    lassign [scan_lockup $index [incr latches] $tail_inst $segment_net] latch latch_net
    lappend eco_new_insts $latch [[fp_block] findInst "[$latch getName]_tie"]
    eco_touch $segment_net
    set gate_pin [scan_pin $latch GATE_N]
    $gate_pin disconnect
    set leaf_net [eco_clock_leaf $tail_inst $design(clock_cluster_size)]
    $gate_pin connect $leaf_net
    eco_touch $leaf_net
    eco_touch [[scan_pin $latch RESET_B] getNet]
    eco_connect [scan_pin $tail_inst SCD] $latch_net
    eco_scan_load $latch D
    eco_scan_load $tail_inst SCD
    eco_scan_load $gate [[$input getMTerm] getName]
    if {$direct} {
      foreach diode $diodes {
        $diode setLocation {*}[$tail_inst getLocation]
        $diode setPlacementStatus PLACED
        lappend eco_new_insts $diode
      }
    }
    lappend items [list latch [$latch getName] $design(block_clock)] [dict get $lines $tail]
    dict set items_of $index $items
  }
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [list [lindex $chains $index 0] [dict get $items_of $index]]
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
puts "scan repeaters added: [eco_buffer_long_branches sg13g2_buf_4 1000.0]"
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
foreach name [dict keys $eco_changed_nets] {
  set net [[fp_block] findNet $name]
  if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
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
