source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set tap_clock [at_mean_arrival tck]
set half_period [expr {$clk_period / 2}]

# core ports
set core_inputs [get_ports {rst_n port*_req_valid port*_req_data* port*_rsp_ready exp_ready tick test_mode scan_en scan_in*}]
set core_outputs [get_ports {port*_req_ready port*_rsp_valid port*_rsp_data* exp_valid exp_data* scan_out*}]
set_input_delay {*}$core_clock -max $half_period $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $half_period $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max $half_period $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $half_period $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# tap
set_input_delay {*}$tap_clock -max $half_period [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tms tdi trst_n}]

# The tdo flop loads zero until the controller leaves Test-Logic-Reset, which
# takes a rising edge after trst_n is released. Its recovery is therefore
# checked at the second falling edge, and removal stays where it was.
# bench: assertion tdo_low_after_trst in every run, with a release at each
# phase of tck in test=ring
set_multicycle_path -setup 2 -from [get_ports trst_n] -to [all_registers -fall_clock tck -async_pins]
set_multicycle_path -hold 1 -from [get_ports trst_n] -to [all_registers -fall_clock tck -async_pins]

# tdo changes on the falling edge of tck, and its budget counts from that edge
set_output_delay {*}$tap_clock -clock_fall -max $half_period [get_ports tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0.0 [get_ports tdo]
