foreach name {TECH_LEF LEF_FILES DEF_FILE NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    error "write_netlist.tcl: $name is not set"
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set removed {}
if {[info exists ::env(REMOVE_CELLS)]} {
  set removed $::env(REMOVE_CELLS)
}
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
