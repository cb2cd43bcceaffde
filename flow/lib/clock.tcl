# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks
proc clock_build {} {
  global design flow
  flow_read_stage placed $design(place_corners)
  flow_read_constraints
  kit_wires $design(place_corners) $design(min_layer) $design(max_layer)
  kit_dont_use

  set flow(clock_tree_options) [list -buf_list $design(clock_buffers) -root_buf $design(clock_root_buffer) \
    -sink_clustering_enable -sink_clustering_size $design(clock_cluster_size)]
  flow_hook clock_tree_options
  clock_tree_synthesis {*}$flow(clock_tree_options)
  if {[info exists design(block_views)]} {
    clock_balance_blocks
  }

  # the port budgets count from the tree's mean arrival, which exists only now
  set ::clock_tree_built 1
  read_sdc [kit_file $::env(SDC_FILE)]
  flow_hook constraints
  estimate_parasitics -placement
  report_clock_skew > $flow(reports)/clock_skew_built.rpt

  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $design(hold_margin)
  detailed_placement
  check_placement

  estimate_parasitics -placement
  report_clock_skew > $flow(reports)/clock_skew.rpt
  report_clock_latency > $flow(reports)/clock_latency.rpt
  report_timing clocked
  report_checks -path_delay min -group_path_count 20 -digits 3 > $flow(reports)/hold_clocked.rpt
  report_write clocked.rpt [report_summary clocked]

  # In shift mode the reset pins act directly and the chains cross clocks through lockup latches, with hold
  # checks that the functional constraints do not have. Constraints read in a session only add to those
  # before, so this comes last, after the stage's reports; the next stage reads the functional ones afresh.
  if {[info exists design(hold_modes)]} {
    foreach mode $design(hold_modes) {
      flow_read_mode_constraints $mode
      estimate_parasitics -placement
      # the ports' ends first, so that each gets its own delay rather than a share of a trunk's
      flow_pad_port_ends $design(port_hold_margin) $design(port_hold_cell) -placement port_hold
      repair_timing -hold -hold_margin $design(mode_hold_margin)
      flow_pad_port_ends $design(port_hold_margin) $design(port_hold_cell) -placement port_hold_after
    }
    detailed_placement
    check_placement
  }
  flow_write clocked
}

# The tree builder takes a block's insertion delay from its timing view at a slew well above the one that
# the block's clock pin sees, and so set this level's registers about 0.6 ns after the block's own. Each
# block's clock pin gets buffers until the block's registers, at its measured mean latency, arrive with
# this level's.
proc clock_balance_blocks {} {
  global design flow
  set in [open [kit_file $flow(views)/$design(block_views).latency] r]
  set block_latency [lindex [gets $in] 1]
  close $in
  estimate_parasitics -placement

  set sum 0.0
  set count 0
  set block_pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $design(block_clock)]] {
    set inst [[fp_block] findInst [get_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend block_pins $pin
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set own_mean [expr {$sum / $count}]
  puts [format "clock balance: own registers %d at %.3f ns mean, blocks' registers %.3f ns after their pins" \
    $count $own_mean $block_latency]

  # the same count of buffers at every block, so that the blocks stay in step with each other
  set names [lmap pin $block_pins {get_full_name $pin}]
  set iterms {}
  foreach name $names {
    set slash [string last / $name]
    lappend iterms [[[fp_block] findInst [string range $name 0 [expr {$slash - 1}]]] findITerm \
      [string range $name [expr {$slash + 1}] end]]
  }
  set index 0
  for {set step 0} {$step < $design(block_clock_buffers_max)} {incr step} {
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
    }
    set late [expr {$own_mean - $sum / [llength $names] - $block_latency}]
    puts [format "clock balance: blocks' registers %.3f ns before the mean with %d buffers" $late $step]
    if {$late < $design(block_clock_step) / 2.0} {
      break
    }
    foreach name $names iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $design(block_clock_buffer) -load_pins [get_pins $name] \
        -location [list [fp_um $x] [expr {[fp_um $y] + 10.0}]] -buffer_name block_clock_$index -net_name block_clock_$index
      incr index
    }
    estimate_parasitics -placement
  }
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts [format "clock balance: %s at %.3f ns, its registers %.3f ns from the mean" $name $arrival \
      [expr {$arrival + $block_latency - $own_mean}]]
  }
  detailed_placement
}
