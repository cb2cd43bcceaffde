source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set half_period [expr {$clk_period / 2}]

set block_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max $half_period $block_inputs
set_input_delay {*}$core_clock -min 0.0 $block_inputs
set_output_delay {*}$core_clock -max $half_period [all_outputs]
set_output_delay {*}$core_clock -min 0.0 [all_outputs]
