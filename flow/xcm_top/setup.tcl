set design(name) xcm_top
set design(srams) {}
set design(block_views) {xcm_part}
set design(min_layer) Metal2
set design(max_layer) TopMetal1
set design(place_density) 0.70
set design(scan_enable) scan_en
set design(scan_chains) 24
set design(scan_clock_order) {clk ring_clk tck}
set design(place_corners) {slow fast}

# clock tree
set design(clock_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set design(clock_cluster_size) 8
set design(clock_root_buffer) sg13g2_buf_16
set design(clock_max_skew) 0.2
set design(hold_margin) 0.05
set design(repair_modes) {capture}
# Shift-mode hold at the fast corner read +0.0004 ns in sign-off and -0.130 ns in flat timing at the core
# reset synchronizer's removal against the port budget of rst_n: hold is repaired in that mode too, with
# the flat timing's difference in hand.
set design(hold_modes) {shift}
set design(mode_hold_margin) 0.2
set design(port_hold_cell) sg13g2_dlygate4sd3_1
# Flat timing counts the port budgets from the mean clock arrival over every register, which the partitions'
# registers, 0.1 to 0.3 ns ahead of the top's own after routing, pull 0.23 to 0.31 ns earlier than the top's
# own mean that the flow and sign-off take: the ends that input ports reach keep that much more in hand.
set design(port_hold_margin) 0.4
set design(block_clock) clk
set design(block_clock_buffer) sg13g2_buf_8
set design(block_clock_step) 0.12
set design(block_clock_buffers_max) 12
# a buffer at the pin of each port that the functional constraints hold constant
set design(buffer_held_ports) 1
# Each port buffer, and each scan output's cells, join the region at their pin: the legalizer keeps every
# cell out of the regions that it does not belong to, whatever their type, and so had pushed port buffers
# up to 310 um from their pins under the port queues' regions.
set design(pin_regions) 1
# A partition output whose net reaches farther than this, in um, gets a buffer at the pin: the response
# valid bits, which the crossbar turns into another partition's ready in the same cycle, drove 0.14 pF of
# wire and took 4.3 ns from the clock pin, against 3.0 ns at 0.05 pF behind a buffer.
set design(block_output_reach) 200.0
# setup slack at both ends of a register that is moved to end a scan chain beside its output pin, in ns
set design(scan_tail_slack) 3.0

# partitions in a row along the south edge, west to east
set design(partition_master) xcm_part
set design(partitions) {u_part0 u_part1 u_part2 u_part3}
set design(partition_segments) 6
set design(channel_min) 20.0
set design(aspect) 1.25
set design(band_min) 290.0
set design(band_gap) 10.0
set design(south_margin) 40.0
set design(north_margin) 40.0
set design(side_margin_min) 20.0
set design(keepout) 250.0
set design(keepout_layers) {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# each port's queue in the band's upper half under its pins, the merge at the band's east end, the ring,
# TAP and BIST sequencer at its west end, both in its lower part; crossbars and register file go between.
# The core reset synchronizer sits under its pin in the middle, halfway to the outer partitions.
# The port queues fill under half of their regions, so the lower half is kept for both crossbars with the
# response queues, which left 4,447 router faults where they met at 40% of the band.
set design(upper_share) 0.5
set design(end_width) 450.0
set design(near_width) 60.0
set design(regions) {
  port0 under {port0_*} {u_port0.*}
  port1 under {port1_*} {u_port1.*}
  port2 under {port2_*} {u_port2.*}
  port3 under {port3_*} {u_port3.*}
  reset near {rst_n} {u_core_reset.*}
  merge east {} {u_expiry_merge.*}
  control west {} {u_reg_ring.* u_jtag_tap.* u_bist_seq.*}
}

# pins
set design(north_layer) Metal4
set design(side_layer) Metal3
set design(north_order) {
  port0_req_valid port0_req_ready port0_req_data port0_rsp_valid port0_rsp_ready port0_rsp_data
  port1_req_valid port1_req_ready port1_req_data port1_rsp_valid port1_rsp_ready port1_rsp_data
  clk rst_n
  port2_req_valid port2_req_ready port2_req_data port2_rsp_valid port2_rsp_ready port2_rsp_data
  port3_req_valid port3_req_ready port3_req_data port3_rsp_valid port3_rsp_ready port3_rsp_data
}
set design(east_order) {tick exp_valid exp_ready exp_data}
set design(west_order) {
  ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data ring_out_valid ring_out_ready ring_out_data
  tck trst_n tms tdi tdo test_mode scan_en scan_in scan_out
}

# grid: band stripes continue the partitions' TopMetal1 pins; TopMetal2 bars along both edges, and
# each tap a tab from its bar to the die edge, power's through a gap in the ground bar
set design(grid) [dict create \
  band_multiple 4 \
  top2_width 6.0 top2_spacing 6.0 top2_pitch 40.0 top2_offset 30.0 \
  strap_width 4.8 strap_overlap 12.0 strap_south 4.0 \
  bar_width 10.0 bar_gap 6.0 taps 5 tap_pair 40.0 tab_width 10.0 tab_space 6.0]
