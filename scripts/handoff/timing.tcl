source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# the netlist with its memories, or at the top with the partition's views, at every corner of the session
set corners $::env(CORNERS)
flow_read_netlist $corners
foreach corner $corners {
  read_spef -corner $corner [kit_file $::env(SPEF_$corner)]
}

# The project's port budgets pick a reference register near the mean clock arrival at every loaded corner,
# so the constraints are read after the parasitics, and written and compared with the same corners loaded.
set ::clock_tree_built 1
read_sdc [kit_file $::env(SDC)]

if {[info exists ::env(SDC_OUT)]} {
  write_sdc -digits 6 $::env(SDC_OUT)
}

# worst path to each endpoint of each group, by corner and side
if {[info exists ::env(SLACKS_OUT)]} {
  set out [open $::env(SLACKS_OUT).tmp w]
  foreach corner $corners {
    foreach side {max min} {
      foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
          -scenes $corner] {
        puts $out [format "%s\t%s\t%s\t%s\t%.6f" $corner $side [$end path_group] [get_full_name [$end pin]] \
          [sta::time_sta_ui [$end slack]]]
      }
    }
  }
  close $out
  file rename -force $::env(SLACKS_OUT).tmp $::env(SLACKS_OUT)
}
