source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

flow_libraries {slow}
read_def [kit_file $::env(DEF_FILE)]

set names {}
foreach chain [[[ord::get_db_block] getDft] getScanChains] {
  lappend names [$chain getName]
}
set expected {}
for {set index 0} {$index < $::env(CHAINS)} {incr index} {
  lappend expected chain_$index
}
if {[lsort $names] ne [lsort $expected]} {
  error "the DEF reader found the scan chains {$names}, not $::env(CHAINS) named chain_0 and on"
}
puts "scan chains read back from the DEF: [llength $names] of $::env(CHAINS)"
