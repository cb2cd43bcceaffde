# Each crossing below passes sync_2ff or holds its data still while a
# synchronized level qualifies it. One period of clk bounds the skew between
# the bits, and the hold check is left out because the clocks are unrelated.

# ring request level and the address and data it holds still
# proof: crossings check, synchroniser u_reg_ring.request and qualified u_reg_ring.header*
# bench: assertion ring_held_during_access in every run, loaded most by test=ring
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# register file acknowledge and alive levels, and the read data that the acknowledge qualifies, which the
# core reset leaves so that it stays still while the ring node may still see the acknowledge high
# proof: crossings check, synchroniser u_reg_file.ack and qualified u_reg_file.rdata*
# bench: test=ring, a read of ID met by a core reset at each 2 ns of its access (crossing_read_reset)
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# tap request to start a bist run
# proof: crossings check, synchroniser u_jtag_tap.request
# bench: test=crossings, a tap reset at each half cycle of the request
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# bist running and done levels, and the results that done qualifies, which change only as done rises and
# which the core reset leaves, so that they stay still while the tap may still see done high
# proof: crossings check, synchroniser u_bist_seq.run_flag and qualified u_bist_seq.length_result*
# bench: test=bist, check bist_results_gated and the results read after each run; test=resets, a capture
# met by a core reset 5 to 125 ns before its edge (bist_capture_reset)
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# core reset, asserted at once and released through reset_sync
# proof: crossings check, reset rst_n; bench: test=crossings, a core reset at each cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring reset, likewise in ring_clk
# proof: crossings check, reset ring_rst_n; bench: test=crossings, a ring reset at each ring cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
