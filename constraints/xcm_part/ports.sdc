source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]

# Budgets from the top at the slow corner, derates included: flop clock to
# output 0.55 ns, setup 0.40, clock offset between the levels 0.30, and
# repeated wire at 0.42 ns/mm, so 1.22 ns over the 2.9 mm to the far partition.
#   inputs from the top's flops: 0.55 + 1.22 + 0.30 = 2.07, so 2.4
#   rsp_ready, the crossbar's grant on this block's own rsp_valid: 0.55 + 0.20
#     to the pin + 1.22 + 1.05 (compare, arbiter, gating) + 1.22 = 4.24, so 4.4
#   outputs through the expiry merge's two subtractions to the top's flops:
#     1.22 + 2.10 + 0.40 + 0.30 = 4.02, so 4.4
set request_inputs [get_ports {rst_n req_valid req_data* req_port* now* pop_valid bist_start err_clear*}]
set_input_delay {*}$core_clock -max 2.4 $request_inputs
set_input_delay {*}$core_clock -min 0.0 $request_inputs
set_input_delay {*}$core_clock -max 4.4 [get_ports rsp_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rsp_ready]

set block_outputs [get_ports {req_ready rsp_data* root_valid root_due root_deadline* pop_ready evt_valid evt_live evt_data* bist_busy bist_done bist_fail* part_ready open_count* heap_count* stash_count* err_parity err_walk}]
set_output_delay {*}$core_clock -max 4.4 $block_outputs
set_output_delay {*}$core_clock -min 0.0 $block_outputs

# The top's response crossbar turns rsp_valid and rsp_port into this block's rsp_ready in the same cycle,
# so they leave the block within 1.6 ns, driving the crossbar's four port arbiters.
set response_request [get_ports {rsp_valid rsp_port*}]
set_output_delay {*}$core_clock -max 6.4 $response_request
set_output_delay {*}$core_clock -min 0.0 $response_request

# test controls and chains
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max [expr {$clk_period / 2}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
