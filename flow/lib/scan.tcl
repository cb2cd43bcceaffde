proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no cell $name"
  }
  return $master
}

proc scan_port_net {name} {
  set block [fp_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc scan_pin_net {inst name} {
  set iterm [scan_pin $inst $name]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [fp_block] "scan_[$inst getId]_$name"]
    $iterm connect $net
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc scan_is_tie {inst} {
  global kit
  return [expr {[lsearch -exact [list [lindex $kit(tie_low) 0] [lindex $kit(tie_high) 0]] \
    [[$inst getMaster] getName]] >= 0}]
}

proc scan_drop_if_unused {net} {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    if {$driver ne {} && [scan_is_tie [$driver getInst]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc scan_reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    if {$old == $net} {
      return
    }
    $iterm disconnect
    scan_drop_if_unused $old
  }
  $iterm connect $net
}

# plain flops become scan flops under the same name, before the grid is built
proc scan_swap {scan_enable} {
  global kit
  set block [fp_block]
  set scan [scan_master $kit(scan_flop)]
  set enable [scan_port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $kit(plain_flops) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $scan $name]
    foreach {pin net} $pins {
      [scan_pin $new $pin] connect $net
    }
    [scan_pin $new SCE] connect $enable
    if {$group ne "NULL" && $group ne ""} {
      $group addInst $new
    }
    if {$status ne "NONE"} {
      $new setLocation {*}$location
      $new setPlacementStatus $status
    }
    incr count
  }
  return $count
}

# clock port and inversion count behind a clock pin
proc scan_clock_root {net {depth 0}} {
  global scan_root_cache
  set key [$net getId]
  if {[info exists scan_root_cache($key)]} {
    return $scan_root_cache($key)
  }
  set result {unknown 0}
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [list [[lindex $bterms 0] getName] 0]
  } elseif {$depth < 64} {
    set driver [scan_driver $net]
    if {$driver ne {}} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input {}
      set invert 0
      if {[regexp {_(inv|buf|clkinv|clkbuf)_} $master -> kind]} {
        set input A
        set invert [expr {$kind in {inv clkinv}}]
      } elseif {[regexp {_(s?lgcp)_} $master]} {
        set input CLK
      }
      if {$input ne {}} {
        set upstream [[scan_pin $inst $input] getNet]
        if {$upstream ne "NULL" && $upstream ne ""} {
          lassign [scan_clock_root $upstream [expr {$depth + 1}]] root count
          set result [list $root [expr {$count + $invert}]]
        }
      }
    }
  }
  set scan_root_cache($key) $result
  return $result
}

# scan flops with their clock, edge and place; a flop fed straight from another clock's flop starts a synchronizer
proc scan_flops {} {
  global kit
  set flops {}
  foreach inst [[fp_block] getInsts] {
    if {[[$inst getMaster] getName] ne $kit(scan_flop)} {
      continue
    }
    lassign [scan_clock_root [scan_pin_net $inst CLK]] root inversions
    if {$root eq "unknown"} {
      error "clock of [$inst getName] not traced to a port"
    }
    lassign [$inst getLocation] x y
    dict set flops [$inst getName] [dict create inst $inst clock $root edge [expr {$inversions % 2}] \
      x $x y $y first_stage 0]
  }
  dict for {name flop} $flops {
    set source [scan_data_source [[scan_pin [dict get $flop inst] D] getNet]]
    if {[dict exists $flops $source] && [dict get $flops $source clock] ne [dict get $flop clock]} {
      dict set flops $name first_stage 1
    }
  }
  return $flops
}

# the cell that drives a net, back through buffers and inverters (a register with a set is built with
# inverters around a reset register)
proc scan_data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return {}
    }
    set driver [scan_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[scan_pin $inst A] getNet]
  }
  return {}
}

# sizes of count pieces of total that differ by one at most
proc scan_shares {total count} {
  set shares {}
  for {set i 0} {$i < $count} {incr i} {
    lappend shares [expr {$total / $count + ($i < $total % $count)}]
  }
  return $shares
}

# a strip walked down its west half and back up its east half, so that it starts and ends at the north
proc scan_walk {flops names} {
  set by_x {}
  foreach name $names {
    lappend by_x [list $name [dict get $flops $name x] [dict get $flops $name y]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set half [expr {([llength $by_x] + 1) / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

# flops split west to east into pieces of the given sizes, each walked as a strip
proc scan_strips {flops names sizes} {
  set by_x {}
  foreach name $names {
    lappend by_x [list $name [dict get $flops $name x]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set chains {}
  set start 0
  foreach size $sizes {
    set piece {}
    foreach item [lrange $by_x $start [expr {$start + $size - 1}]] {
      lappend piece [lindex $item 0]
    }
    lappend chains [scan_walk $flops $piece]
    incr start $size
  }
  return $chains
}

# Clocks are grouped so that a chain changes clock as seldom as possible. Within a clock the falling-edge
# flops go first, so that a lockup latch after the group always takes the rising-edge clock and holds the
# data for the half cycle while that clock is high.
proc scan_group_by_clock {flops order clock_order} {
  set grouped {}
  foreach clock $clock_order {
    foreach edge {1 0} {
      foreach name $order {
        if {[dict get $flops $name clock] eq $clock && [dict get $flops $name edge] == $edge} {
          lappend grouped $name
        }
      }
    }
  }
  if {[llength $grouped] != [llength $order]} {
    error "flops on clocks outside $clock_order"
  }
  return $grouped
}

# The clock net ahead of the inverter that turns a falling-edge flop's clock. A lockup latch on the inverted
# net would open on the next rising edge and hand the data on as a rising-edge flop of the next group takes
# it; on the rising-edge net it opens as the falling-edge flop launches and holds through that rising edge.
proc scan_rising_clock_net {flop_inst} {
  set net [scan_pin_net $flop_inst CLK]
  set inversions [lindex [scan_clock_root $net] 1]
  while {$inversions % 2} {
    set driver [scan_driver $net]
    if {$driver eq {}} {
      error "no rising-edge clock net found for [$flop_inst getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {_(inv|buf|clkinv|clkbuf)_} $master -> kind]} {
      error "no rising-edge clock net found for [$flop_inst getName] at $master"
    }
    if {$kind in {inv clkinv}} {
      incr inversions -1
    }
    set net [[scan_pin $inst A] getNet]
  }
  return $net
}

proc scan_lockup {chain index flop_inst data_net} {
  global kit
  set block [fp_block]
  set name "scan_lockup_${chain}_$index"
  set latch [odb::dbInst_create $block [scan_master $kit(lockup_latch)] $name]
  set tie [odb::dbInst_create $block [scan_master [lindex $kit(tie_high) 0]] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_high]
  [scan_pin $tie [lindex $kit(tie_high) 1]] connect $tie_net
  [scan_pin $latch RESET_B] connect $tie_net
  [scan_pin $latch D] connect $data_net
  [scan_pin $latch GATE_N] connect [scan_rising_clock_net $flop_inst]
  set out [odb::dbNet_create $block ${name}_q]
  [scan_pin $latch Q] connect $out
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$flop_inst getLocation]
    $inst setPlacementStatus PLACED
  }
  return [list $latch $out]
}

# the chain's last net reaches the scan output port, in place of the tie that holds it low or of a net
# that the chain passed earlier, such as a segment's output that now feeds a lockup latch
proc scan_hook_output {port tail_net {earlier {}}} {
  set port_net [scan_port_net $port]
  if {$port_net == $tail_net} {
    return
  }
  set driver [scan_driver $port_net]
  if {$driver eq {}} {
    error "scan output $port has no driver"
  }
  set inst [$driver getInst]
  if {[scan_is_tie $inst]} {
    set bterm [[fp_block] findBTerm $port]
    $bterm disconnect
    odb::dbInst_destroy $inst
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
    $bterm connect $tail_net
    return
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      $iterm connect $tail_net
      return
    }
    if {$net == $tail_net} {
      return
    }
    set source [scan_driver $net]
    if {[lsearch -exact $earlier $net] >= 0 || ($source ne {} && [scan_is_tie [$source getInst]])} {
      scan_reconnect $iterm $tail_net
      return
    }
  }
  error "no open input on the path to scan output $port"
}

# A chain never leaves a clock on a synchronizer's first stage, which the crossing check refuses: that flop
# trades places with the nearest earlier flop of its clock and edge.
proc scan_keep_synchronizer_inside {flops elements} {
  set last [expr {[llength $elements] - 1}]
  for {set end 0} {$end <= $last} {incr end} {
    set tail [lindex $elements $end]
    if {[lindex $tail 0] eq "segment" || ![dict get $flops $tail first_stage]} {
      continue
    }
    # only where the chain leaves this clock: at its end, before a segment or before another clock
    if {$end < $last} {
      set next [lindex $elements [expr {$end + 1}]]
      if {[lindex $next 0] ne "segment" && [dict get $flops $next clock] eq [dict get $flops $tail clock]} {
        continue
      }
    }
    set swapped 0
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      set other [lindex $elements $i]
      if {[lindex $other 0] eq "segment" || [dict get $flops $other clock] ne [dict get $flops $tail clock]} {
        break
      }
      if {![dict get $flops $other first_stage] && [dict get $flops $other edge] == [dict get $flops $tail edge]} {
        set elements [lreplace [lreplace $elements $i $i $tail] $end $end $other]
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "a chain leaves clock [dict get $flops $tail clock] with only synchronizer stages to end on"
    }
  }
  return $elements
}

# elements: flop names, or {segment INSTANCE INDEX LENGTH} for a hardened block's segment; a flop after a
# segment takes its data through a lockup latch on its own clock
proc scan_stitch {flops chain in_port out_port elements} {
  set elements [scan_keep_synchronizer_inside $flops $elements]
  set net [scan_port_net $in_port]
  set previous {}
  set after_segment 0
  set latches 0
  set record {}
  set passed {}
  foreach element $elements {
    lappend passed $net
    if {[lindex $element 0] eq "segment"} {
      lassign $element - inst_name segment length
      set inst [[fp_block] findInst $inst_name]
      if {$previous ne {}} {
        lassign [scan_lockup $chain [incr latches] [dict get $flops $previous inst] $net] latch net
        lappend record [list latch [$latch getName] [dict get $flops $previous clock]]
      }
      scan_reconnect [scan_pin $inst "scan_in\[$segment\]"] $net
      set net [scan_pin_net $inst "scan_out\[$segment\]"]
      lappend record [list segment $inst_name $segment $length]
      set previous {}
      set after_segment 1
      continue
    }
    set inst [dict get $flops $element inst]
    if {$previous ne {} && [dict get $flops $previous clock] ne [dict get $flops $element clock]} {
      lassign [scan_lockup $chain [incr latches] [dict get $flops $previous inst] $net] latch net
      lappend record [list latch [$latch getName] [dict get $flops $previous clock]]
    } elseif {$after_segment} {
      lassign [scan_lockup $chain [incr latches] $inst $net] latch net
      lappend record [list latch [$latch getName] [dict get $flops $element clock]]
    }
    set after_segment 0
    scan_reconnect [scan_pin $inst SCD] $net
    set net [scan_pin_net $inst Q]
    lappend record [list flop $element [dict get $flops $element clock] [dict get $flops $element first_stage]]
    set previous $element
  }
  if {$previous ne {} && [dict get $flops $previous first_stage]} {
    error "chain $chain ends on the synchronizer stage $previous"
  }
  scan_hook_output $out_port $net $passed
  return $record
}

# Registers that can end the chains beside their scan outputs, nearest a point first: rising edge of the
# given clock, outside synchronizers, and with the setup slack given at both ends for the longer wires.
proc scan_tail_candidates {flops clock min_slack point count} {
  lassign $point px py
  set candidates {}
  dict for {name flop} $flops {
    if {[dict get $flop clock] ne $clock || [dict get $flop edge] != 0 || [dict get $flop first_stage]} {
      continue
    }
    set inst [dict get $flop inst]
    set source [scan_data_source [[scan_pin $inst D] getNet]]
    if {[dict exists $flops $source] && [dict get $flops $source first_stage]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set ok 1
    foreach pin {D Q} {
      set slack [get_property [get_pins $pattern/$pin] slack_max]
      if {![string is double -strict $slack] || $slack < $min_slack} {
        set ok 0
      }
    }
    if {$ok} {
      lappend candidates [list $name [expr {abs([dict get $flop x] - $px) + abs([dict get $flop y] - $py)}]]
    }
  }
  if {[llength $candidates] < $count} {
    error "only [llength $candidates] registers of $clock can end the $count chains"
  }
  return [lmap candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {$count - 1}]] {lindex $candidate 0}]
}

# the cell that drives a scan output, which stitching hooks the chain's last net into
proc scan_output_gate {port} {
  set driver [scan_driver [scan_port_net $port]]
  if {$driver eq {} || [scan_is_tie [$driver getInst]]} {
    return {}
  }
  return [$driver getInst]
}

proc scan_length {record} {
  set length 0
  foreach item $record {
    switch [lindex $item 0] {
      flop {incr length}
      segment {incr length [lindex $item 3]}
    }
  }
  return $length
}

proc scan_write {path chains} {
  set out [open $path w]
  set index 0
  foreach {in_port out_port record} $chains {
    puts $out "chain $index $in_port $out_port [scan_length $record]"
    foreach item $record {
      puts $out "  [join $item { }]"
    }
    incr index
  }
  close $out
}

proc scan_read_lengths {path} {
  set lengths {}
  set in [open $path r]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      lappend lengths [lindex $line 4]
    }
  }
  close $in
  return $lengths
}
