`timescale 1ns/1ps

module reset_tb;

  // clocks, asynchronous to each other
  logic clk = 0;
  logic ring_clk = 0;
  logic tck = 0;

  initial begin
    #0.7;
    forever begin
      clk = 1;
      #4.0;
      clk = 0;
      #4.0;
    end
  end

  initial begin
    #3.3;
    forever begin
      ring_clk = 1;
      #10.03;
      ring_clk = 0;
      #10.03;
    end
  end

  initial begin
    #11.1;
    forever begin
      tck = 1;
      #25.07;
      tck = 0;
      #25.07;
    end
  end

  // design under test, functional mode
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        trst_n = 0;
  logic        req_valid [4];
  wire         req_ready [4];
  logic [63:0] req_data [4];
  wire         rsp_valid [4];
  logic        rsp_ready = 1;
  wire  [31:0] rsp_data [4];
  wire         exp_valid;
  logic        exp_ready = 1;
  wire  [31:0] exp_data;
  logic        tick = 0;
  logic        ring_in_valid = 0;
  wire         ring_in_ready;
  logic [15:0] ring_in_data = 0;
  wire         ring_out_valid;
  logic        ring_out_ready = 1;
  wire  [15:0] ring_out_data;
  logic        tms = 0;
  logic        tdi = 0;
  wire         tdo;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [23:0] scan_in = 0;
  wire  [23:0] scan_out;

  xcm_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port0_req_valid (req_valid[0]),
    .port0_req_ready (req_ready[0]),
    .port0_req_data  (req_data[0]),
    .port0_rsp_valid (rsp_valid[0]),
    .port0_rsp_ready (rsp_ready),
    .port0_rsp_data  (rsp_data[0]),
    .port1_req_valid (req_valid[1]),
    .port1_req_ready (req_ready[1]),
    .port1_req_data  (req_data[1]),
    .port1_rsp_valid (rsp_valid[1]),
    .port1_rsp_ready (rsp_ready),
    .port1_rsp_data  (rsp_data[1]),
    .port2_req_valid (req_valid[2]),
    .port2_req_ready (req_ready[2]),
    .port2_req_data  (req_data[2]),
    .port2_rsp_valid (rsp_valid[2]),
    .port2_rsp_ready (rsp_ready),
    .port2_rsp_data  (rsp_data[2]),
    .port3_req_valid (req_valid[3]),
    .port3_req_ready (req_ready[3]),
    .port3_req_data  (req_data[3]),
    .port3_rsp_valid (rsp_valid[3]),
    .port3_rsp_ready (rsp_ready),
    .port3_rsp_data  (rsp_data[3]),
    .exp_valid       (exp_valid),
    .exp_ready       (exp_ready),
    .exp_data        (exp_data),
    .tick            (tick),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int errors = 0;

  function automatic void fail(string why);
    errors++;
    if (errors <= 20)
      $error("%0.1f ns: %s", $realtime, why);
  endfunction

  // partition control outputs, by instance
  wire [3:0] part_req_ready = {dut.u_part3.req_ready, dut.u_part2.req_ready, dut.u_part1.req_ready,
                               dut.u_part0.req_ready};
  wire [3:0] part_rsp_valid = {dut.u_part3.rsp_valid, dut.u_part2.rsp_valid, dut.u_part1.rsp_valid,
                               dut.u_part0.rsp_valid};
  wire [3:0] part_root_valid = {dut.u_part3.root_valid, dut.u_part2.root_valid, dut.u_part1.root_valid,
                                dut.u_part0.root_valid};
  wire [3:0] part_root_due = {dut.u_part3.root_due, dut.u_part2.root_due, dut.u_part1.root_due,
                              dut.u_part0.root_due};
  wire [3:0] part_pop_ready = {dut.u_part3.pop_ready, dut.u_part2.pop_ready, dut.u_part1.pop_ready,
                               dut.u_part0.pop_ready};
  wire [3:0] part_evt_valid = {dut.u_part3.evt_valid, dut.u_part2.evt_valid, dut.u_part1.evt_valid,
                               dut.u_part0.evt_valid};
  wire [3:0] part_bist_busy = {dut.u_part3.bist_busy, dut.u_part2.bist_busy, dut.u_part1.bist_busy,
                               dut.u_part0.bist_busy};
  wire [3:0] part_bist_done = {dut.u_part3.bist_done, dut.u_part2.bist_done, dut.u_part1.bist_done,
                               dut.u_part0.bist_done};
  wire [27:0] part_bist_fail = {dut.u_part3.bist_fail, dut.u_part2.bist_fail, dut.u_part1.bist_fail,
                                dut.u_part0.bist_fail};
  wire [3:0] part_ready = {dut.u_part3.part_ready, dut.u_part2.part_ready, dut.u_part1.part_ready,
                           dut.u_part0.part_ready};
  wire [7:0] part_errors = {dut.u_part3.err_parity, dut.u_part3.err_walk, dut.u_part2.err_parity,
                            dut.u_part2.err_walk, dut.u_part1.err_parity, dut.u_part1.err_walk,
                            dut.u_part0.err_parity, dut.u_part0.err_walk};
  wire [95:0] part_counts = {dut.u_part3.open_count, dut.u_part3.heap_count, dut.u_part3.stash_count,
                             dut.u_part2.open_count, dut.u_part2.heap_count, dut.u_part2.stash_count,
                             dut.u_part1.open_count, dut.u_part1.heap_count, dut.u_part1.stash_count,
                             dut.u_part0.open_count, dut.u_part0.heap_count, dut.u_part0.stash_count};

  // core domain: every control output known from the second edge on, and low where reset says so
  localparam int READY_LIMIT = 530;

  int  clk_edges = 0;
  int  release_edge = -1;
  int  ready_edge [4] = '{-1, -1, -1, -1};
  int  answers [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges >= 2) begin
      for (int p = 0; p < 4; p++)
        if ($isunknown({req_ready[p], rsp_valid[p]}) || rsp_valid[p] && $isunknown(rsp_data[p]))
          fail($sformatf("port %0d: req_ready %b, rsp_valid %b, rsp_data %h", p, req_ready[p], rsp_valid[p],
                         rsp_data[p]));
      if (exp_valid !== 1'b0)
        fail($sformatf("exp_valid %b with nothing armed", exp_valid));
      if (scan_out !== 24'd0)
        fail($sformatf("scan_out %h in functional mode", scan_out));
      if ($isunknown({part_req_ready, part_rsp_valid, part_root_valid, part_root_due, part_pop_ready,
                      part_evt_valid, part_bist_busy, part_bist_done, part_bist_fail, part_ready, part_errors,
                      part_counts}))
        fail($sformatf({"partition outputs: req_ready %b rsp_valid %b root_valid %b root_due %b pop_ready %b ",
                        "evt_valid %b bist_busy %b bist_done %b bist_fail %h part_ready %b errors %b counts %h"},
                       part_req_ready, part_rsp_valid, part_root_valid, part_root_due, part_pop_ready,
                       part_evt_valid, part_bist_busy, part_bist_done, part_bist_fail, part_ready, part_errors,
                       part_counts));
    end

    if (!rst_n) begin
      if (clk_edges >= 2)
        for (int p = 0; p < 4; p++)
          if (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0)
            fail($sformatf("port %0d: req_ready %b, rsp_valid %b in reset", p, req_ready[p], rsp_valid[p]));
    end else begin
      if (release_edge < 0)
        release_edge = clk_edges;

      // ready rises once, and the request waiting on the port is taken at that edge
      for (int p = 0; p < 4; p++) begin
        if (req_ready[p] === 1'b1 && ready_edge[p] < 0) begin
          ready_edge[p] = clk_edges - 1 - release_edge;
          if (!req_valid[p])
            fail($sformatf("port %0d: no request waiting when ready rose", p));
          req_valid[p] <= 0;
        end
        if (rsp_valid[p] === 1'b1) begin
          answers[p]++;
          if (rsp_data[p] !== {3'd1, 8'(8'h40 + p), 21'd0})
            fail($sformatf("port %0d: response %08h to a lookup of an absent key", p, rsp_data[p]));
        end
      end
      if (clk_edges - release_edge == READY_LIMIT + 2)
        for (int p = 0; p < 4; p++)
          if (ready_edge[p] < 0)
            fail($sformatf("port %0d: req_ready still low %0d edges after reset", p, READY_LIMIT + 2));
    end
  end

  // a lookup waits on every port from reset on
  initial
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1;
      req_data[p] = {2'd1, 8'(8'h40 + p), 14'd0, 40'h1234567000 + 40'(p * 7919)};
    end

  // ring domain
  int ring_edges = 0;
  int ring_release_edge = -1;
  int ring_ready_edge = -1;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= 2 && $isunknown({ring_in_ready, ring_out_valid}) ||
        ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail($sformatf("ring_in_ready %b, ring_out_valid %b, ring_out_data %h", ring_in_ready, ring_out_valid,
                     ring_out_data));
    if (!ring_rst_n) begin
      if (ring_edges >= 2 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
        fail($sformatf("ring_in_ready %b, ring_out_valid %b in ring reset", ring_in_ready, ring_out_valid));
    end else begin
      if (ring_release_edge < 0)
        ring_release_edge = ring_edges;
      if (ring_in_ready === 1'b1 && ring_ready_edge < 0)
        ring_ready_edge = ring_edges - ring_release_edge;
    end
  end

  // a read of ID waits on the ring from ring reset on, and a read of STATUS follows when the ports are ready
  bit [15:0] ring_answers [$];

  task automatic ring_word(bit [15:0] word);
    ring_in_valid <= 1;
    ring_in_data <= word;
    do
      @(posedge ring_clk);
    while (ring_in_ready !== 1'b1);
    ring_in_valid <= 0;
  endtask

  always @(posedge ring_clk)
    if (ring_rst_n && ring_out_valid === 1'b1 && ring_out_ready)
      ring_answers.push_back(ring_out_data);

  task automatic ring_read(bit [7:0] address, bit [15:0] value);
    int waited = 0;
    ring_answers.delete();
    ring_word({4'd1, 1'b0, 1'b0, 2'b00, address});
    ring_word(16'h0000);
    while (ring_answers.size() < 2 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_answers.size() < 2)
      fail($sformatf("ring read of %02h not answered", address));
    else if (ring_answers[0] !== {4'd1, 1'b0, 1'b1, 2'b00, address} || ring_answers[1] !== value)
      fail($sformatf("ring read of %02h answered %04h %04h, expected data %04h", address, ring_answers[0],
                     ring_answers[1], value));
  endtask

  // TAP, driven on the falling edge and sampled on the rising one
  task automatic tap_step(bit mode, bit data, output bit sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  task automatic tap_shift_ir(bit [3:0] code, output bit [3:0] captured);
    bit sample;
    tap_step(1, 0, sample);
    tap_step(1, 0, sample);
    tap_step(0, 0, sample);
    tap_step(0, 0, sample);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], sample);
      captured[i] = sample;
    end
    tap_step(1, 0, sample);
    tap_step(0, 0, sample);
  endtask

  task automatic tap_shift_dr(int length, output bit [63:0] captured);
    bit sample;
    captured = 0;
    tap_step(1, 0, sample);
    tap_step(0, 0, sample);
    tap_step(0, 0, sample);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 0, sample);
      captured[i] = sample;
    end
    tap_step(1, 0, sample);
    tap_step(0, 0, sample);
  endtask

  always @(posedge tck)
    if (trst_n !== 1'b1 && tdo !== 1'b0)
      fail($sformatf("tdo %b in TAP reset", tdo));
    else if ($isunknown(tdo))
      fail($sformatf("tdo %b", tdo));

  // resets at their shortest, the ring's released last
  bit [63:0] idcode;
  bit [63:0] bist_status;
  bit [3:0]  instruction;
  bit        tap_done = 0;

  initial begin
    fork
      begin
        #80.0;
        rst_n = 1;
      end
      begin
        #100.0;
        trst_n = 1;
      end
      begin
        #160.0;
        ring_rst_n = 1;
      end
    join_none

    // the first tck edge after trst_n is taken: TMS low there enters Run-Test/Idle, and IDCODE is selected
    fork
      begin
        wait (trst_n === 1'b1);
        tms = 0;
        @(posedge tck);
        tap_shift_dr(32, idcode);
        tap_shift_ir(4'h9, instruction);
        tap_shift_dr(18, bist_status);
        tap_done = 1;
      end
      begin
        wait (ring_rst_n === 1'b1);
        ring_read(8'h00, 16'h5843);
      end
    join

    wait (ready_edge[0] >= 0 && ready_edge[1] >= 0 && ready_edge[2] >= 0 && ready_edge[3] >= 0);
    repeat (40)
      @(posedge clk);
    ring_read(8'h02, 16'h000f);
    repeat (4)
      @(posedge clk);

    if (idcode[31:0] !== 32'h15843001)
      fail($sformatf("IDCODE after TAP reset reads %08h", idcode[31:0]));
    if (instruction !== 4'b0001)
      fail($sformatf("instruction register captured %b", instruction));
    if (bist_status[17:0] !== 18'd0)
      fail($sformatf("BIST_STATUS after reset reads %05h", bist_status[17:0]));
    if (ring_ready_edge != 3)
      fail($sformatf("ring_in_ready rose at ring_clk edge %0d after ring reset, not the third", ring_ready_edge));
    for (int p = 0; p < 4; p++) begin
      if (ready_edge[p] < 0 || ready_edge[p] > READY_LIMIT)
        fail($sformatf("port %0d: req_ready rose at edge %0d after reset", p, ready_edge[p]));
      if (answers[p] != 1)
        fail($sformatf("port %0d: %0d responses to one request", p, answers[p]));
    end

    $display("req_ready rose at edges %0d %0d %0d %0d after the first edge out of reset", ready_edge[0],
             ready_edge[1], ready_edge[2], ready_edge[3]);
    $display("ring_in_ready rose at ring_clk edge %0d after ring reset", ring_ready_edge);
    $display("TAP from its first edge: IDCODE %08h, instruction capture %b, BIST_STATUS %05h", idcode[31:0],
             instruction, bist_status[17:0]);
    if (errors == 0)
      $display("GATES PASS reset: %0d clk edges", clk_edges);
    else
      $display("GATES FAIL reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000.0;
    fail("watchdog: the run did not end within 20 us");
    $display("GATES FAIL reset: %0d errors", errors);
    $finish;
  end

endmodule
