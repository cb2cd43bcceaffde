array set opt {
  include {}
  blackbox {}
  parameters {}
  sdc {}
  sdc_dir {}
  dont_use {}
  tie_high {}
  tie_low {}
  keep_cells {}
  keep_hierarchy 0
  threads 4
  stages {}
  registers {}
}
array set opt $argv

foreach key {top files libs tech_lef lefs out} {
  if {![info exists opt($key)]} {
    error "synth.tcl: no $key given"
  }
}

# libraries, standard cells first for the units
foreach lib $opt(libs) {
  read_liberty $lib
}
read_lef -tech $opt(tech_lef)
foreach lef $opt(lefs) {
  read_lef $lef
}

set_thread_count $opt(threads)

# cells
if {[llength $opt(dont_use)]} {
  set_dont_use -quiet $opt(dont_use)
}
if {$opt(tie_high) ne "" && $opt(tie_low) ne ""} {
  set_tie_cells -high $opt(tie_high) -low $opt(tie_low)
}

# registers as written
# constant and equal registers are kept too, since the sign-off check against the rtl pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
if {$opt(keep_hierarchy)} {
  set_keep_hierarchy -all -across
}

# design
set options {}
foreach box $opt(blackbox) {
  lappend options -blackbox $box
}
foreach dir $opt(include) {
  lappend options -include $dir
}
foreach parameter $opt(parameters) {
  lappend options -parameter $parameter
}
read_rtl -top $opt(top) {*}$options {*}$opt(files)
link_design $opt(top)

# instantiated clock gates stay, the always enabled ones too
foreach cell $opt(keep_cells) {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $cell"]
  if {[llength $instances]} {
    set_dont_touch $instances
  }
}

# constraints
if {$opt(sdc) ne ""} {
  if {$opt(sdc_dir) ne ""} {
    read_sdc -read_dir $opt(sdc_dir) $opt(sdc)
  } else {
    read_sdc $opt(sdc)
  }
}

# build
if {$opt(stages) ne ""} {
  file mkdir $opt(stages)
  synthesize -stages $opt(stages)
} else {
  synthesize
}
report_results
report_estimate -path_count 3
report_checks -path_count 1 -digits 3

# results
write_netlist -flat -paths $opt(out)
if {$opt(registers) ne ""} {
  write_register_record -flat $opt(registers)
}
