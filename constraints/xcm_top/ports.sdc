source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set tap_clock [at_mean_arrival tck]

# port links
set link_inputs [get_ports {port*_req_valid port*_req_data* port*_rsp_ready}]
set link_outputs [get_ports {port*_req_ready port*_rsp_valid port*_rsp_data*}]
set_input_delay {*}$core_clock -max 3.6 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 3.2 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# expiry link and timer tick
set_input_delay {*}$core_clock -max 4.4 [get_ports exp_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports exp_ready]
set_output_delay {*}$core_clock -max 4.4 [get_ports {exp_valid exp_data*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {exp_valid exp_data*}]
set_input_delay {*}$core_clock -max 4.0 [get_ports tick]
set_input_delay {*}$core_clock -min 0.0 [get_ports tick]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max [expr {$ring_clk_period / 2}] $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {$ring_clk_period / 2}] $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# tap
# trst_n is released against tck, so its recovery and removal are timed like tms
set_input_delay {*}$tap_clock -max [expr {$tck_period / 2}] [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tms tdi trst_n}]

# The tdo flop loads zero until the controller leaves Test-Logic-Reset, which
# takes a rising edge after trst_n is released. Its recovery is therefore
# checked at the second falling edge, and removal stays where it was.
# bench: assertion tdo_low_after_trst in every run, with a release at each
# phase of tck in test=ring
set_multicycle_path -setup 2 -from [get_ports trst_n] -to [all_registers -fall_clock tck -async_pins]
set_multicycle_path -hold 1 -from [get_ports trst_n] -to [all_registers -fall_clock tck -async_pins]

# tdo changes on the falling edge of tck, and its budget counts from that edge
set_output_delay {*}$tap_clock -clock_fall -max [expr {$tck_period / 2}] [get_ports tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0.0 [get_ports tdo]

# test controls and chains
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max [expr {$clk_period / 2}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
