source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# one corner a session: with several loaded, every view takes the slow corner's clock-to-output
set corner $::env(CORNER)
set views $flow(build)/views
file mkdir $views

flow_read_stage routed [list $corner]

# The constraints leave out the driving cells, which would add the clock port's driver to every arc, and
# leave the test controls free, so that the scan and test ports carry arcs for the top's test modes.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc [kit_file $::env(SDC_FILE)]
# the top derates the block's arcs itself
unset_timing_derate
# The routed database keeps the timer settings of the layout's repair: the view is written as sign-off
# reads the block instead, or the top inherits the repair's pessimism inside it.
flow_hook report required
kit_wires [list $corner] $design(min_layer) $design(max_layer)
# the corner's own extraction, maximum RC at the slow corner and minimum at the fast one
read_spef [kit_file $::env(SPEF_FILE)]

set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $design(name)_$corner -cell_name $design(name) \
  $views/$design(name)_$corner.lib
if {$corner eq [lindex $kit(corners) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$design(name).lef

  # the mean clock arrival at the registers, which the next level up balances its own registers against
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set out [open $views/$design(name).latency w]
  puts $out [format "mean %.4f registers %d corner %s" [expr {$sum / $count}] $count $corner]
  close $out
}
