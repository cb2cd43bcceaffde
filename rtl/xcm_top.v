module xcm_top (
  input         clk,
  input         rst_n,
  input         port0_req_valid,
  output        port0_req_ready,
  input  [63:0] port0_req_data,
  output        port0_rsp_valid,
  input         port0_rsp_ready,
  output [31:0] port0_rsp_data,
  input         port1_req_valid,
  output        port1_req_ready,
  input  [63:0] port1_req_data,
  output        port1_rsp_valid,
  input         port1_rsp_ready,
  output [31:0] port1_rsp_data,
  input         port2_req_valid,
  output        port2_req_ready,
  input  [63:0] port2_req_data,
  output        port2_rsp_valid,
  input         port2_rsp_ready,
  output [31:0] port2_rsp_data,
  input         port3_req_valid,
  output        port3_req_ready,
  input  [63:0] port3_req_data,
  output        port3_rsp_valid,
  input         port3_rsp_ready,
  output [31:0] port3_rsp_data,
  output        exp_valid,
  input         exp_ready,
  output [31:0] exp_data,
  input         tick,
  input         ring_clk,
  input         ring_rst_n,
  input         ring_in_valid,
  output        ring_in_ready,
  input  [15:0] ring_in_data,
  output        ring_out_valid,
  input         ring_out_ready,
  output [15:0] ring_out_data,
  input         tck,
  input         tms,
  input         tdi,
  output        tdo,
  input         trst_n,
  input         test_mode,
  input         scan_en,
  input  [23:0] scan_in,
  output [23:0] scan_out
);

  // resets
  wire core_rst_n;
  wire ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // Each partition's reset passes two more stages placed beside it, because the release must cross half
  // the die into a block whose own reset tree takes most of a cycle. The top's own logic passes two
  // stages as well, so that every unit still leaves reset in the same cycle.
  wire       top_rst_n;
  wire [3:0] part_rst_n;

  reset_sync u_top_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (top_rst_n)
  );

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_part_reset
      reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (part_rst_n[part])
      );
    end
  endgenerate

  // partition buses, partition p in slice p
  wire [3:0]   part_req_valid;
  wire [3:0]   part_req_ready;
  wire [255:0] part_req_data;
  wire [7:0]   part_req_port;
  wire [3:0]   part_rsp_valid;
  wire [3:0]   part_rsp_ready;
  wire [127:0] part_rsp_data;
  wire [7:0]   part_rsp_port;
  wire [31:0]  now;
  wire [3:0]   root_valid;
  wire [3:0]   root_due;
  wire [127:0] root_deadline;
  wire [3:0]   pop_valid;
  wire [3:0]   pop_ready;
  wire [3:0]   evt_valid;
  wire [3:0]   evt_live;
  wire [119:0] evt_data;
  wire         bist_start;
  wire [3:0]   bist_busy;
  wire [3:0]   bist_done;
  wire [27:0]  bist_fail;
  wire [3:0]   part_ready;
  wire [39:0]  open_count;
  wire [35:0]  heap_count;
  wire [19:0]  stash_count;
  wire [3:0]   err_parity;
  wire [3:0]   err_walk;
  wire [7:0]   err_clear;
  wire [23:0]  part_scan_out;

  // port side, port q in slice q
  wire [15:0]   head_valid;
  wire [1023:0] head_data;
  wire [15:0]   head_pop;
  wire [3:0]    port_idle;
  wire [3:0]    response_valid;
  wire [3:0]    response_ready;
  wire [127:0]  response_data;
  wire          xbar_idle;

  // port hold
  wire control_hold;
  wire bist_hold;
  wire hold = (part_ready != 4'b1111) | control_hold | bist_hold;

  port_queue u_port0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .hold           (hold),
    .req_valid      (port0_req_valid),
    .req_ready      (port0_req_ready),
    .req_data       (port0_req_data),
    .rsp_valid      (port0_rsp_valid),
    .rsp_ready      (port0_rsp_ready),
    .rsp_data       (port0_rsp_data),
    .head_valid     (head_valid[3:0]),
    .head_data      (head_data[255:0]),
    .head_pop       (head_pop[3:0]),
    .response_valid (response_valid[0]),
    .response_ready (response_ready[0]),
    .response_data  (response_data[31:0]),
    .idle           (port_idle[0])
  );

  port_queue u_port1 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .hold           (hold),
    .req_valid      (port1_req_valid),
    .req_ready      (port1_req_ready),
    .req_data       (port1_req_data),
    .rsp_valid      (port1_rsp_valid),
    .rsp_ready      (port1_rsp_ready),
    .rsp_data       (port1_rsp_data),
    .head_valid     (head_valid[7:4]),
    .head_data      (head_data[511:256]),
    .head_pop       (head_pop[7:4]),
    .response_valid (response_valid[1]),
    .response_ready (response_ready[1]),
    .response_data  (response_data[63:32]),
    .idle           (port_idle[1])
  );

  port_queue u_port2 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .hold           (hold),
    .req_valid      (port2_req_valid),
    .req_ready      (port2_req_ready),
    .req_data       (port2_req_data),
    .rsp_valid      (port2_rsp_valid),
    .rsp_ready      (port2_rsp_ready),
    .rsp_data       (port2_rsp_data),
    .head_valid     (head_valid[11:8]),
    .head_data      (head_data[767:512]),
    .head_pop       (head_pop[11:8]),
    .response_valid (response_valid[2]),
    .response_ready (response_ready[2]),
    .response_data  (response_data[95:64]),
    .idle           (port_idle[2])
  );

  port_queue u_port3 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .hold           (hold),
    .req_valid      (port3_req_valid),
    .req_ready      (port3_req_ready),
    .req_data       (port3_req_data),
    .rsp_valid      (port3_rsp_valid),
    .rsp_ready      (port3_rsp_ready),
    .rsp_data       (port3_rsp_data),
    .head_valid     (head_valid[15:12]),
    .head_data      (head_data[1023:768]),
    .head_pop       (head_pop[15:12]),
    .response_valid (response_valid[3]),
    .response_ready (response_ready[3]),
    .response_data  (response_data[127:96]),
    .idle           (port_idle[3])
  );

  // crossbars
  req_xbar u_req_xbar (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .part_req_valid (part_req_valid),
    .part_req_ready (part_req_ready),
    .part_req_data  (part_req_data),
    .part_req_port  (part_req_port),
    .idle           (xbar_idle)
  );

  rsp_xbar u_rsp_xbar (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .part_rsp_valid (part_rsp_valid),
    .part_rsp_ready (part_rsp_ready),
    .part_rsp_data  (part_rsp_data),
    .part_rsp_port  (part_rsp_port),
    .port_rsp_valid (response_valid),
    .port_rsp_ready (response_ready),
    .port_rsp_data  (response_data)
  );

  // expiry
  expiry_merge u_expiry_merge (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .tick          (tick),
    .now           (now),
    .root_valid    (root_valid),
    .root_due      (root_due),
    .root_deadline (root_deadline),
    .pop_valid     (pop_valid),
    .pop_ready     (pop_ready),
    .evt_valid     (evt_valid),
    .evt_live      (evt_live),
    .evt_data      (evt_data),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_data      (exp_data)
  );

  // register ring and register file
  wire        access_request;
  wire        access_write;
  wire [7:0]  access_address;
  wire [15:0] access_wdata;
  wire        access_ack;
  wire [15:0] access_rdata;
  wire        access_no_reg;
  wire        core_alive;
  wire        bist_running;
  wire        bist_finished;
  wire        bist_failed;
  wire [15:0] bist_length;
  wire [27:0] bist_result;
  wire        bist_request;

  reg_ring u_reg_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_no_reg  (access_no_reg),
    .core_alive     (core_alive)
  );

  reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_no_reg  (access_no_reg),
    .core_alive     (core_alive),
    .now            (now[15:0]),
    .part_ready     (part_ready),
    .bist_running   (bist_running),
    .bist_done      (bist_finished),
    .bist_failed    (bist_failed),
    .open_count     (open_count),
    .heap_count     (heap_count),
    .stash_count    (stash_count),
    .err_parity     (err_parity),
    .err_walk       (err_walk),
    .err_clear      (err_clear),
    .control_hold   (control_hold)
  );

  // tap and bist
  jtag_tap u_jtag_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .bist_running (bist_running),
    .bist_done    (bist_finished),
    .bist_length  (bist_length),
    .bist_fail    (bist_result)
  );

  bist_seq u_bist_seq (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .start_request  (bist_request),
    .request_idle   ((port_idle == 4'b1111) & xbar_idle),
    .part_ready     (part_ready),
    .part_bist_busy (bist_busy),
    .part_bist_done (bist_done),
    .part_bist_fail (bist_fail),
    .bist_start     (bist_start),
    .hold_ports     (bist_hold),
    .running        (bist_running),
    .done           (bist_finished),
    .failed         (bist_failed),
    .length         (bist_length),
    .fail           (bist_result)
  );

  // partitions, west to east
  xcm_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .scan_out      (part_scan_out[5:0]),
    .req_valid     (part_req_valid[0]),
    .req_ready     (part_req_ready[0]),
    .req_data      (part_req_data[63:0]),
    .req_port      (part_req_port[1:0]),
    .rsp_valid     (part_rsp_valid[0]),
    .rsp_ready     (part_rsp_ready[0]),
    .rsp_data      (part_rsp_data[31:0]),
    .rsp_port      (part_rsp_port[1:0]),
    .now           (now),
    .root_valid    (root_valid[0]),
    .root_due      (root_due[0]),
    .root_deadline (root_deadline[31:0]),
    .pop_valid     (pop_valid[0]),
    .pop_ready     (pop_ready[0]),
    .evt_valid     (evt_valid[0]),
    .evt_live      (evt_live[0]),
    .evt_data      (evt_data[29:0]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[0]),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[6:0]),
    .part_ready    (part_ready[0]),
    .open_count    (open_count[9:0]),
    .heap_count    (heap_count[8:0]),
    .stash_count   (stash_count[4:0]),
    .err_parity    (err_parity[0]),
    .err_walk      (err_walk[0]),
    .err_clear     (err_clear[1:0])
  );

  xcm_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .scan_out      (part_scan_out[11:6]),
    .req_valid     (part_req_valid[1]),
    .req_ready     (part_req_ready[1]),
    .req_data      (part_req_data[127:64]),
    .req_port      (part_req_port[3:2]),
    .rsp_valid     (part_rsp_valid[1]),
    .rsp_ready     (part_rsp_ready[1]),
    .rsp_data      (part_rsp_data[63:32]),
    .rsp_port      (part_rsp_port[3:2]),
    .now           (now),
    .root_valid    (root_valid[1]),
    .root_due      (root_due[1]),
    .root_deadline (root_deadline[63:32]),
    .pop_valid     (pop_valid[1]),
    .pop_ready     (pop_ready[1]),
    .evt_valid     (evt_valid[1]),
    .evt_live      (evt_live[1]),
    .evt_data      (evt_data[59:30]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[1]),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[13:7]),
    .part_ready    (part_ready[1]),
    .open_count    (open_count[19:10]),
    .heap_count    (heap_count[17:9]),
    .stash_count   (stash_count[9:5]),
    .err_parity    (err_parity[1]),
    .err_walk      (err_walk[1]),
    .err_clear     (err_clear[3:2])
  );

  xcm_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .scan_out      (part_scan_out[17:12]),
    .req_valid     (part_req_valid[2]),
    .req_ready     (part_req_ready[2]),
    .req_data      (part_req_data[191:128]),
    .req_port      (part_req_port[5:4]),
    .rsp_valid     (part_rsp_valid[2]),
    .rsp_ready     (part_rsp_ready[2]),
    .rsp_data      (part_rsp_data[95:64]),
    .rsp_port      (part_rsp_port[5:4]),
    .now           (now),
    .root_valid    (root_valid[2]),
    .root_due      (root_due[2]),
    .root_deadline (root_deadline[95:64]),
    .pop_valid     (pop_valid[2]),
    .pop_ready     (pop_ready[2]),
    .evt_valid     (evt_valid[2]),
    .evt_live      (evt_live[2]),
    .evt_data      (evt_data[89:60]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[2]),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[20:14]),
    .part_ready    (part_ready[2]),
    .open_count    (open_count[29:20]),
    .heap_count    (heap_count[26:18]),
    .stash_count   (stash_count[14:10]),
    .err_parity    (err_parity[2]),
    .err_walk      (err_walk[2]),
    .err_clear     (err_clear[5:4])
  );

  xcm_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .scan_out      (part_scan_out[23:18]),
    .req_valid     (part_req_valid[3]),
    .req_ready     (part_req_ready[3]),
    .req_data      (part_req_data[255:192]),
    .req_port      (part_req_port[7:6]),
    .rsp_valid     (part_rsp_valid[3]),
    .rsp_ready     (part_rsp_ready[3]),
    .rsp_data      (part_rsp_data[127:96]),
    .rsp_port      (part_rsp_port[7:6]),
    .now           (now),
    .root_valid    (root_valid[3]),
    .root_due      (root_due[3]),
    .root_deadline (root_deadline[127:96]),
    .pop_valid     (pop_valid[3]),
    .pop_ready     (pop_ready[3]),
    .evt_valid     (evt_valid[3]),
    .evt_live      (evt_live[3]),
    .evt_data      (evt_data[119:90]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[3]),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[27:21]),
    .part_ready    (part_ready[3]),
    .open_count    (open_count[39:30]),
    .heap_count    (heap_count[35:27]),
    .stash_count   (stash_count[19:15]),
    .err_parity    (err_parity[3]),
    .err_walk      (err_walk[3]),
    .err_clear     (err_clear[7:6])
  );

  // scan chains run through the partitions until they are stitched
  assign scan_out = {24{test_mode}} & part_scan_out;

endmodule
