set design(name) xcm_part
# the handle-state memory follows EXCHANGES, so a build above 256 takes RM_IHPSG13_1P_512x16_c2_bm_bist here
set design(srams) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set design(min_layer) Metal2
set design(max_layer) Metal5
set design(utilization) 0.62
set design(place_density) 0.72
set design(scan_enable) scan_en
set design(scan_chains) 6
set design(place_corners) {slow fast}

# port buffers and scan ends
# Port buffering leaves out scan_en, which the functional constraints hold at 0, so repair's tree for its
# 8,113 scan flops started on buffers 265 um from the pin: it gets a buffer of its own at the pin instead.
set design(buffer_held_ports) 1
set design(pin_regions) 1
set design(scan_tail_clock) clk
# setup slack at both ends of a register that is moved to end a scan chain beside its output pin, in ns
set design(scan_tail_slack) 3.0

# clock tree
set design(clock_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set design(clock_cluster_size) 8
set design(clock_root_buffer) sg13g2_buf_16
set design(clock_max_skew) 0.2
set design(hold_margin) 0.1

# outline: frozen with the RTL at 62% of the core less its memories, the width from the top's aspect with four
# partitions in a row under the top's band; later RTL must stay within a point of that
set design(outline) {835.20 2362.50}
set design(utilization_tolerance) 0.01
set design(core_margins) {3.78 7.56 0.96 0.96}
set design(placement_growth) 1.056
set design(control_band_min) 220.0
set design(macro_halo) 10.0
set design(back_gap) 10.0
set design(channel_min) 140.0
set design(level_gap) 20.0
set design(register_strip) 20.0

# memories by master and instance name
set design(table_master) RM_IHPSG13_1P_256x64_c2_bm_bist
set design(table_pattern) *table*
set design(heap8_master) RM_IHPSG13_1P_256x64_c2_bm_bist
set design(heap8_pattern) *heap*
set design(heap7_master) RM_IHPSG13_1P_64x64_c2_bm_bist
set design(state_pattern) u_state*

# pins on the western two thirds of the north edge
set design(pin_layer) Metal4
set design(pin_span) {0.02 0.66}
set design(pin_order) {
  clk rst_n test_mode scan_en scan_in scan_out
  req_valid req_ready req_data req_port
  rsp_valid rsp_ready rsp_data rsp_port
  now root_valid root_due root_deadline pop_valid pop_ready evt_valid evt_live evt_data
  bist_start bist_busy bist_done bist_fail part_ready
  open_count heap_count stash_count err_parity err_walk err_clear
}

# grid: forty TopMetal1 pitches to a partition and its channel at the top, so that the top's stripes continue
# these; the pitch is set once the width is known
set design(grid) [dict create \
  metal5_width 2.0 macro_metal5_pitch 20.0 macro_metal5_offset 5.0 macro_halo {5 5 5 5} \
  top1_width 4.0 top1_offset 6.0 top1_count 40]
