`timescale 1ns/1ps

module tb_xcm_top;

  localparam logic [39:0] P0 = 40'hea7e702bd3;
  localparam logic [39:0] P1 = 40'h17309021ad;

  // clocks, unrelated in phase
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic tck      = 1'b0;

  always #4 clk = ~clk;

  initial begin
    #3.1;
    forever #10 ring_clk = ~ring_clk;
  end

  initial begin
    #7.7;
    forever #25 tck = ~tck;
  end

  // stimulus
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n     = 1'b0;
  logic        req_valid [4];
  logic        req_ready [4];
  logic [63:0] req_data  [4];
  logic        rsp_valid [4];
  logic        rsp_ready [4];
  logic [31:0] rsp_data  [4];
  logic        exp_valid;
  logic        exp_ready = 1'b1;
  logic [31:0] exp_data;
  logic        tick = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic [15:0] ring_out_data;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [23:0] scan_in   = 24'd0;
  logic [23:0] scan_out;

  xcm_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port0_req_valid (req_valid[0]),
    .port0_req_ready (req_ready[0]),
    .port0_req_data  (req_data[0]),
    .port0_rsp_valid (rsp_valid[0]),
    .port0_rsp_ready (rsp_ready[0]),
    .port0_rsp_data  (rsp_data[0]),
    .port1_req_valid (req_valid[1]),
    .port1_req_ready (req_ready[1]),
    .port1_req_data  (req_data[1]),
    .port1_rsp_valid (rsp_valid[1]),
    .port1_rsp_ready (rsp_ready[1]),
    .port1_rsp_data  (rsp_data[1]),
    .port2_req_valid (req_valid[2]),
    .port2_req_ready (req_ready[2]),
    .port2_req_data  (req_data[2]),
    .port2_rsp_valid (rsp_valid[2]),
    .port2_rsp_ready (rsp_ready[2]),
    .port2_rsp_data  (rsp_data[2]),
    .port3_req_valid (req_valid[3]),
    .port3_req_ready (req_ready[3]),
    .port3_req_data  (req_data[3]),
    .port3_rsp_valid (rsp_valid[3]),
    .port3_rsp_ready (rsp_ready[3]),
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

  // bookkeeping
  int     failures = 0;
  int     checks   = 0;
  longint cycle    = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [1:0] part_of(logic [63:0] word);
    return {^(word[39:0] & P1), ^(word[39:0] & P0)};
  endfunction

  // the model's answer with the partition inserted where the status carries a handle
  function automatic logic [31:0] expected_answer(logic [63:0] word);
    logic [2:0] status;
    status = word[56:54] == 3'd7 ? 3'd1 : word[56:54];
    if (status == 3'd0 || status == 3'd2)
      return {status, word[61:54], part_of(word), word[8:0], word[13:9], 5'd0};
    return {status, word[61:54], 21'd0};
  endfunction

  function automatic logic [63:0] random_request(int serial);
    logic [63:0] word;
    word[63:62] = 2'($urandom_range(0, 3));
    word[61:54] = 8'(serial);
    word[53:40] = 14'($urandom);
    word[39:0]  = {8'($urandom), 32'($urandom)};
    return word;
  endfunction

  function automatic logic [63:0] request_for(int partition, int serial);
    logic [63:0] word;
    do
      word = random_request(serial);
    while (part_of(word) != 2'(partition));
    return word;
  endfunction

  // ports
  logic [63:0] to_send   [4][$];
  int          req_gap   [4];
  int          rsp_gap   [4];
  bit          rsp_hold  [4];
  logic [31:0] expected  [4][4][$];
  int          response_parts [4][$];
  longint      accept_cycle [4][$];
  longint      first_valid_cycle [4];
  int          outstanding = 0;

  initial begin
    for (int q = 0; q < 4; q++) begin
      req_valid[q] = 1'b0;
      req_data[q]  = 64'd0;
      rsp_ready[q] = 1'b1;
      req_gap[q]   = 0;
      rsp_gap[q]   = 0;
      rsp_hold[q]  = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      // request side
      if (req_valid[q] && req_ready[q]) begin
        logic [1:0] p;
        p = part_of(req_data[q]);
        expected[q][p].push_back(expected_answer(req_data[q]));
        accept_cycle[q].push_back(cycle);
        void'(to_send[q].pop_front());
        outstanding++;
      end
      if (!(req_valid[q] && !req_ready[q])) begin
        if (to_send[q].size() > 0 && $urandom_range(0, 99) >= req_gap[q]) begin
          req_valid[q] <= 1'b1;
          req_data[q]  <= to_send[q][0];
        end else begin
          req_valid[q] <= 1'b0;
        end
      end

      // response side
      if (rsp_valid[q] && rsp_ready[q]) begin
        int found;
        found = -1;
        for (int p = 0; p < 4; p++)
          if (found < 0 && expected[q][p].size() > 0 && expected[q][p][0] == rsp_data[q])
            found = p;
        check(found >= 0, $sformatf("port %0d response %08h matches no head in order", q, rsp_data[q]));
        if (found >= 0) begin
          void'(expected[q][found].pop_front());
          response_parts[q].push_back(found);
        end
        outstanding--;
      end
      if (rsp_valid[q] && first_valid_cycle[q] < 0)
        first_valid_cycle[q] = cycle;
      rsp_ready[q] <= !rsp_hold[q] && $urandom_range(0, 99) >= rsp_gap[q];
    end
  end

  // valid and data hold while a response waits
  logic        rsp_valid_last [4];
  logic [31:0] rsp_data_last  [4];
  logic        rsp_ready_last [4];

  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (rst_n && rsp_valid_last[q] && !rsp_ready_last[q])
        check(rsp_valid[q] && rsp_data[q] == rsp_data_last[q], $sformatf("port %0d response changed while stalled", q));
      rsp_valid_last[q] = rsp_valid[q];
      rsp_data_last[q]  = rsp_data[q];
      rsp_ready_last[q] = rsp_ready[q];
    end
  end

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((outstanding > 0 || to_send[0].size() + to_send[1].size() + to_send[2].size() + to_send[3].size() > 0) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, "traffic drained in time");
  endtask

  longint taken_cycle [4];
  always @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (dut.part_req_valid[p] && dut.part_req_ready[p])
        taken_cycle[p] = cycle;

  // ring
  logic [15:0] ring_to_send[$];
  logic [15:0] ring_seen[$];
  int          ring_in_gap  = 0;
  int          ring_out_gap = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready)
      void'(ring_to_send.pop_front());
    if (!(ring_in_valid && !ring_in_ready)) begin
      if (ring_to_send.size() > 0 && $urandom_range(0, 99) >= ring_in_gap) begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= ring_to_send[0];
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
    if (ring_out_valid && ring_out_ready)
      ring_seen.push_back(ring_out_data);
    ring_out_ready <= $urandom_range(0, 99) >= ring_out_gap;
  end

  function automatic logic [15:0] header(int node, bit write, bit response, int status, int address);
    return {4'(node), write, response, 2'(status), 8'(address)};
  endfunction

  task automatic ring_wait(int words);
    int waited;
    waited = 0;
    while (ring_seen.size() < words && waited < 4000) begin
      @(posedge ring_clk);
      waited++;
    end
    check(ring_seen.size() >= words, $sformatf("ring returned %0d of %0d words", ring_seen.size(), words));
  endtask

  // one access to node 1; returns the response header and data
  task automatic ring_access(bit write, int address, logic [15:0] data, output logic [15:0] got_header, output logic [15:0] got_data);
    ring_seen.delete();
    ring_to_send.push_back(header(1, write, 0, 0, address));
    ring_to_send.push_back(data);
    ring_wait(2);
    got_header = ring_seen.size() > 0 ? ring_seen[0] : 16'hxxxx;
    got_data   = ring_seen.size() > 1 ? ring_seen[1] : 16'hxxxx;
  endtask

  task automatic ring_expect(bit write, int address, logic [15:0] data, int status, logic [15:0] value, string what);
    logic [15:0] h;
    logic [15:0] d;
    ring_access(write, address, data, h, d);
    check(h == header(1, write, 1, status, address), $sformatf("%s: header %04h", what, h));
    check(d == value, $sformatf("%s: data %04h, expected %04h", what, d, value));
  endtask

  // tap
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    for (int i = 0; i < count; i++)
      tap_step(0, 0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // from run-test/idle, back to run-test/idle
  task automatic tap_ir(logic [3:0] value, output logic [3:0] captured);
    bit b;
    tap_step(1, 0, b);
    tap_step(1, 0, b);
    tap_step(0, 0, b);
    tap_step(0, 0, b);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], b);
      captured[i] = b;
    end
    tap_step(1, 0, b);
    tap_step(0, 0, b);
  endtask

  task automatic tap_dr(int length, logic [63:0] value, output logic [63:0] captured);
    bit b;
    captured = 64'd0;
    tap_step(1, 0, b);
    tap_step(0, 0, b);
    tap_step(0, 0, b);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], b);
      captured[i] = b;
    end
    tap_step(1, 0, b);
    tap_step(0, 0, b);
  endtask

  // tdo moves only on a falling edge of tck, or in reset
  always @(tdo) begin
    if (trst_n && $time > 0)
      check(tck == 1'b0, "tdo changed while tck is high");
  end

  // expiry
  logic [31:0] events_seen[$];
  int          exp_gap = 0;
  logic        exp_valid_last = 1'b0;
  logic        exp_ready_last = 1'b0;
  logic [31:0] exp_data_last;
  int          pops_in_flight = 0;

  always @(posedge clk) begin
    if (exp_valid && exp_ready)
      events_seen.push_back(exp_data);
    if (exp_valid_last && !exp_ready_last)
      check(exp_valid && exp_data == exp_data_last, "event changed while stalled");
    exp_valid_last = exp_valid;
    exp_ready_last = exp_ready;
    exp_data_last  = exp_data;
    exp_ready <= $urandom_range(0, 99) >= exp_gap;

    // one pop outstanding, and none while an event is held
    if ((dut.pop_valid & dut.pop_ready) != 4'd0) begin
      check(pops_in_flight == 0, "second pop while one is outstanding");
      check(!exp_valid, "pop while an event is held");
      check($countones(dut.pop_valid) == 1, "pop to one partition");
      pops_in_flight++;
    end
    if (dut.evt_valid != 4'd0)
      pops_in_flight--;
  end

  task automatic run_ticks(int count, int spacing);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      tick <= 1'b1;
      @(posedge clk);
      tick <= 1'b0;
      repeat (spacing) @(posedge clk);
    end
  endtask

  typedef struct {
    int          partition;
    logic [31:0] deadline;
    logic [8:0]  handle;
    logic [4:0]  generation;
    bit          live;
    int          order;
  } node_t;

  task automatic add_node(node_t n);
    case (n.partition)
      0: dut.u_part0.add_node(n.deadline, n.handle, n.generation, n.live);
      1: dut.u_part1.add_node(n.deadline, n.handle, n.generation, n.live);
      2: dut.u_part2.add_node(n.deadline, n.handle, n.generation, n.live);
      default: dut.u_part3.add_node(n.deadline, n.handle, n.generation, n.live);
    endcase
  endtask

  // expected event order: deadline from base, then partition, then order of insertion
  function automatic bit goes_first(node_t a, node_t b, logic [31:0] base);
    logic [31:0] ka;
    logic [31:0] kb;
    ka = a.deadline - base;
    kb = b.deadline - base;
    if (ka != kb)
      return ka < kb;
    if (a.partition != b.partition)
      return a.partition < b.partition;
    return a.order < b.order;
  endfunction

  task automatic check_events(node_t nodes[$], logic [31:0] base, string what);
    node_t live[$];
    foreach (nodes[i])
      if (nodes[i].live)
        live.push_back(nodes[i]);
    for (int i = 0; i < live.size(); i++)
      for (int j = i + 1; j < live.size(); j++)
        if (goes_first(live[j], live[i], base)) begin
          node_t t;
          t = live[i];
          live[i] = live[j];
          live[j] = t;
        end
    check(events_seen.size() == live.size(), $sformatf("%s: %0d events, expected %0d", what, events_seen.size(), live.size()));
    for (int i = 0; i < live.size() && i < events_seen.size(); i++)
      check(events_seen[i] == {2'(live[i].partition), live[i].handle, live[i].generation, live[i].deadline[15:0]},
            $sformatf("%s: event %0d is %08h, expected partition %0d deadline %0d", what, i, events_seen[i],
                      live[i].partition, live[i].deadline));
  endtask

  // sequences
  task automatic set_latency(int value);
    dut.u_part0.latency = value;
    dut.u_part1.latency = value;
    dut.u_part2.latency = value;
    dut.u_part3.latency = value;
  endtask

  task automatic test_reset();
    int     waited;
    longint ready_cycle;
    longint all_ready_cycle;
    $display("-- reset and first ready");
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    for (int q = 0; q < 4; q++)
      check(!req_ready[q], "req_ready low in reset");
    check(!exp_valid && !rsp_valid[0], "valid outputs low in reset");
    @(negedge clk);
    rst_n = 1'b1;
    all_ready_cycle = -1;
    ready_cycle     = -1;
    waited          = 0;
    while (ready_cycle < 0 && waited < 600) begin
      @(posedge clk);
      #1;
      if (all_ready_cycle < 0 && dut.part_ready == 4'b1111)
        all_ready_cycle = cycle;
      if (req_ready[0]) begin
        ready_cycle = cycle;
        check(req_ready[1] && req_ready[2] && req_ready[3], "all ports ready together");
      end else begin
        check(!req_ready[1] && !req_ready[2] && !req_ready[3], "ports ready together");
      end
      waited++;
    end
    check(all_ready_cycle >= 0 && ready_cycle == all_ready_cycle + 1, $sformatf("ready %0d cycles after the partitions", ready_cycle - all_ready_cycle));
  endtask

  task automatic test_ring_ready_after_reset();
    int edges;
    $display("-- ring reset release");
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    check(!ring_in_ready, "ring_in_ready low in ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    edges = 0;
    while (!ring_in_ready && edges < 10) begin
      @(posedge ring_clk);
      #1;
      edges++;
    end
    check(edges == 3, $sformatf("ring_in_ready rose at edge %0d after release", edges));
  endtask

  task automatic test_latency();
    logic [63:0] word;
    $display("-- lookup latency");
    set_latency(5);
    for (int p = 0; p < 4; p++) begin
      word = request_for(p, 100 + p);
      word[63:62] = 2'd1;
      word[56:54] = 3'd0;
      first_valid_cycle[0] = -1;
      accept_cycle[0].delete();
      to_send[0].push_back(word);
      wait_drained(200);
      check(accept_cycle[0].size() == 1, "one request accepted");
      if (accept_cycle[0].size() == 1) begin
        longint latency;
        longint wait_for_slot;
        latency       = first_valid_cycle[0] - accept_cycle[0][0] - 1;
        wait_for_slot = taken_cycle[p] - accept_cycle[0][0] - 3;
        $display("   partition %0d: %0d cycles with a 5-cycle partition, %0d of them waiting for its slot", p, latency, wait_for_slot);
        check(wait_for_slot == 0 || wait_for_slot == 1, "partition input registered three edges after the port");
        check(latency == 11 + wait_for_slot, "six registers of the top in the lookup path");
      end
      // shift the next request by one cycle against the partition's slot
      if (p % 2 == 0)
        @(posedge clk);
    end
  endtask

  task automatic test_random_traffic(int count, int gap);
    $display("-- random traffic, %0d requests a port, stalls %0d%%", count, gap);
    for (int q = 0; q < 4; q++) begin
      req_gap[q] = gap;
      rsp_gap[q] = gap;
      for (int n = 0; n < count; n++)
        to_send[q].push_back(random_request(n));
    end
    wait_drained(40 * count);
    for (int q = 0; q < 4; q++) begin
      req_gap[q] = 0;
      rsp_gap[q] = 0;
      for (int p = 0; p < 4; p++)
        check(expected[q][p].size() == 0, "no response missing");
    end
  endtask

  task automatic test_throughput();
    longint start;
    int     total;
    $display("-- steered throughput");
    total = 0;
    for (int q = 0; q < 4; q++)
      for (int n = 0; n < 200; n++) begin
        to_send[q].push_back(request_for((n + q) % 4, n));
        total++;
      end
    start = cycle;
    wait_drained(4000);
    $display("   %0d operations in %0d cycles", total, cycle - start);
    check(real'(total) / real'(cycle - start) > 1.85, "steered traffic sustains close to two operations a cycle");
  endtask

  task automatic test_request_round_robin();
    int log[$];
    $display("-- request crossbar round-robin");
    dut.u_part2.ready_stall = 1'b1;
    dut.u_part2.accepted_ports.delete();
    for (int q = 0; q < 4; q++)
      for (int n = 0; n < 6; n++)
        to_send[q].push_back(request_for(2, 16 * q + n));
    repeat (50) @(posedge clk);
    dut.u_part2.ready_stall = 1'b0;
    wait_drained(1000);
    log = dut.u_part2.accepted_ports;
    check(log.size() == 24, "all requests reached the partition");
    for (int i = 1; i < 20 && i < log.size(); i++)
      check(log[i] == (log[i - 1] + 1) % 4, $sformatf("grant %0d went to port %0d after port %0d", i, log[i], log[i - 1]));
  endtask

  task automatic test_response_round_robin();
    int seq[$];
    int remaining[4];
    $display("-- response crossbar round-robin");
    response_parts[0].delete();
    rsp_hold[0] = 1'b1;
    for (int n = 0; n < 3; n++)
      for (int p = 0; p < 4; p++)
        to_send[0].push_back(request_for(p, 4 * n + p));
    repeat (100) @(posedge clk);
    rsp_hold[0] = 1'b0;
    wait_drained(500);
    seq = response_parts[0];
    check(seq.size() == 12, "all responses returned");
    for (int p = 0; p < 4; p++)
      remaining[p] = 3;
    for (int i = 0; i < seq.size(); i++) begin
      if (i >= 3) begin
        int next;
        next = -1;
        for (int k = 1; k <= 4 && next < 0; k++)
          if (remaining[(seq[i - 1] + k) % 4] > 0)
            next = (seq[i - 1] + k) % 4;
        check(seq[i] == next, $sformatf("response %0d from partition %0d, expected %0d", i, seq[i], next));
      end
      remaining[seq[i]]--;
    end
  endtask

  task automatic test_expiry_fixed();
    node_t nodes[$];
    node_t n;
    logic [31:0] base;
    $display("-- expiry order with a stalled link");
    events_seen.delete();
    base = dut.now;
    n.partition = 0; n.deadline = base + 100; n.handle = 9'd5;   n.generation = 5'd1;  n.live = 1; n.order = 0; nodes.push_back(n);
    n.partition = 1; n.deadline = base + 50;  n.handle = 9'd7;   n.generation = 5'd2;  n.live = 1; n.order = 1; nodes.push_back(n);
    n.partition = 2; n.deadline = base + 100; n.handle = 9'd300; n.generation = 5'd31; n.live = 1; n.order = 2; nodes.push_back(n);
    n.partition = 3; n.deadline = base + 70;  n.handle = 9'd1;   n.generation = 5'd3;  n.live = 0; n.order = 3; nodes.push_back(n);
    n.partition = 1; n.deadline = base + 120; n.handle = 9'd511; n.generation = 5'd4;  n.live = 1; n.order = 4; nodes.push_back(n);
    n.partition = 3; n.deadline = base + 100; n.handle = 9'd2;   n.generation = 5'd0;  n.live = 1; n.order = 5; nodes.push_back(n);
    foreach (nodes[i])
      add_node(nodes[i]);
    exp_gap = 100;
    run_ticks(60, 0);
    repeat (20) @(posedge clk);
    check(exp_valid && exp_data[15:0] == 16'(base + 32'd50), "first due event held while stalled");
    check(dut.u_part0.nodes.size() == 1 && dut.u_part2.nodes.size() == 1, "no pop while the event is held");
    run_ticks(100, 0);
    repeat (20) @(posedge clk);
    exp_gap = 60;
    repeat (300) @(posedge clk);
    exp_gap = 0;
    check_events(nodes, base, "fixed");
  endtask

  // a start beyond the next 70,000 ticks is deposited into the tick counter
  task automatic test_expiry_random(int count, logic [31:0] start_now);
    node_t nodes[$];
    node_t n;
    logic [31:0] base;
    int waited;
    $display("-- expiry order, %0d random nodes from now = %0d", count, start_now);
    events_seen.delete();
    if (start_now - dut.now > 32'd70000) begin
      @(posedge clk);
      dut.u_expiry_merge.count = start_now;
    end
    while (dut.now != start_now) begin
      @(posedge clk);
      tick <= (dut.now != start_now - 32'd1) || !tick;
    end
    @(posedge clk);
    tick <= 1'b0;
    @(posedge clk);
    base = dut.now;
    for (int i = 0; i < count; i++) begin
      n.partition  = $urandom_range(0, 3);
      n.deadline   = base + 32'($urandom_range(1, 400));
      n.handle     = 9'($urandom);
      n.generation = 5'($urandom);
      n.live       = $urandom_range(0, 3) != 0;
      n.order      = i;
      nodes.push_back(n);
      add_node(n);
    end
    exp_gap = 70;
    dut.u_part1.pop_stall = 1'b1;
    run_ticks(200, 1);
    dut.u_part1.pop_stall = 1'b0;
    run_ticks(220, 2);
    waited = 0;
    while ((dut.root_valid != 4'd0 || exp_valid) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    exp_gap = 0;
    repeat (10) @(posedge clk);
    check(dut.root_valid == 4'd0, "every node left the heaps");
    check_events(nodes, base, "random");
  endtask

  task automatic test_registers();
    logic [15:0] h;
    logic [15:0] d;
    $display("-- register ring");
    ring_in_gap  = 30;
    ring_out_gap = 30;
    ring_expect(0, 8'h00, 16'h1234, 0, 16'h5843, "ID");
    ring_expect(0, 8'h01, 16'h0000, 0, 16'h0001, "VERSION");
    ring_expect(0, 8'h02, 16'h0000, 0, 16'h000f, "STATUS");
    ring_expect(0, 8'h03, 16'h0000, 0, dut.now[15:0], "NOW");
    ring_expect(1, 8'h00, 16'hffff, 0, 16'h5843, "write to ID ignored");
    ring_expect(0, 8'h04, 16'h0000, 0, 16'h0000, "CONTROL after reset");
    ring_expect(1, 8'h04, 16'hffff, 0, 16'h0001, "CONTROL write");
    repeat (4) @(posedge clk);
    for (int q = 0; q < 4; q++)
      check(!req_ready[q], "CONTROL bit 0 holds the ports");
    ring_expect(0, 8'h04, 16'h0000, 0, 16'h0001, "CONTROL read back");
    ring_expect(1, 8'h04, 16'h0000, 0, 16'h0000, "CONTROL cleared");
    repeat (4) @(posedge clk);
    check(req_ready[0] && req_ready[3], "ports ready after CONTROL cleared");

    dut.u_part0.open_value  = 10'd513;
    dut.u_part3.open_value  = 10'd7;
    dut.u_part2.stash_value = 5'd16;
    repeat (4) @(posedge clk);
    ring_expect(0, 8'h10, 16'h0000, 0, 16'd513, "OPEN_COUNT[0]");
    ring_expect(0, 8'h13, 16'h0000, 0, 16'd7, "OPEN_COUNT[3]");
    ring_expect(0, 8'h1a, 16'h0000, 0, 16'd16, "STASH_COUNT[2]");
    dut.u_part1.add_node(dut.now + 32'd30000, 9'd1, 5'd1, 1'b1);
    dut.u_part1.add_node(dut.now + 32'd30001, 9'd2, 5'd1, 1'b1);
    repeat (4) @(posedge clk);
    ring_expect(0, 8'h15, 16'h0000, 0, 16'd2, "HEAP_COUNT[1]");
    dut.u_part1.clear_nodes();

    dut.u_part2.inject_parity = 1'b1;
    dut.u_part2.inject_walk   = 1'b1;
    repeat (4) @(posedge clk);
    ring_expect(0, 8'h1e, 16'h0000, 0, 16'h0003, "ERROR[2] both set");
    ring_expect(0, 8'h1d, 16'h0000, 0, 16'h0000, "ERROR[1] clear");
    ring_expect(1, 8'h1e, 16'h0001, 0, 16'h0002, "ERROR[2] parity cleared");
    ring_expect(0, 8'h1e, 16'h0000, 0, 16'h0002, "ERROR[2] walk remains");
    ring_expect(1, 8'h1e, 16'hfffe, 0, 16'h0000, "ERROR[2] walk cleared");
    check(!dut.u_part2.err_parity && !dut.u_part2.err_walk, "partition flags cleared");

    ring_expect(0, 8'h05, 16'h0000, 2, 16'h0000, "NO_REG 0x05");
    ring_expect(0, 8'h0f, 16'h0000, 2, 16'h0000, "NO_REG 0x0f");
    ring_expect(1, 8'h20, 16'h5555, 2, 16'h0000, "NO_REG write 0x20");
    ring_expect(0, 8'hff, 16'h0000, 2, 16'h0000, "NO_REG 0xff");

    // other frames pass unchanged and in order
    ring_seen.delete();
    ring_to_send.push_back(header(0, 1, 0, 0, 8'h04)); ring_to_send.push_back(16'haaaa);
    ring_to_send.push_back(header(1, 0, 0, 0, 8'h01)); ring_to_send.push_back(16'h0000);
    ring_to_send.push_back(header(1, 0, 1, 2, 8'h33)); ring_to_send.push_back(16'hbeef);
    ring_to_send.push_back(header(15, 0, 0, 0, 8'h00)); ring_to_send.push_back(16'h0123);
    ring_to_send.push_back(header(1, 1, 0, 0, 8'h04)); ring_to_send.push_back(16'h0000);
    ring_to_send.push_back(header(2, 0, 1, 1, 8'hff)); ring_to_send.push_back(16'hffff);
    ring_wait(12);
    check(ring_seen.size() == 12, "twelve words out");
    if (ring_seen.size() == 12) begin
      check(ring_seen[0] == header(0, 1, 0, 0, 8'h04) && ring_seen[1] == 16'haaaa, "node 0 frame passed");
      check(ring_seen[2] == header(1, 0, 1, 0, 8'h01) && ring_seen[3] == 16'h0001, "node 1 read answered in place");
      check(ring_seen[4] == header(1, 0, 1, 2, 8'h33) && ring_seen[5] == 16'hbeef, "node 1 response frame passed");
      check(ring_seen[6] == header(15, 0, 0, 0, 8'h00) && ring_seen[7] == 16'h0123, "node 15 frame passed");
      check(ring_seen[8] == header(1, 1, 1, 0, 8'h04) && ring_seen[9] == 16'h0000, "node 1 write answered in place");
      check(ring_seen[10] == header(2, 0, 1, 1, 8'hff) && ring_seen[11] == 16'hffff, "node 2 frame passed");
    end
    ring_in_gap  = 0;
    ring_out_gap = 0;
  endtask

  task automatic test_ring_core_reset();
    $display("-- ring access while the core is in reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    ring_expect(0, 8'h00, 16'h0000, 1, 16'h0000, "ERROR for a read in reset");
    ring_expect(1, 8'h04, 16'h0001, 1, 16'h0000, "ERROR for a write in reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (80) @(posedge clk);
    ring_expect(0, 8'h04, 16'h0000, 0, 16'h0000, "write in reset left nothing");

    // reset asserted while the handshake is in progress
    ring_seen.delete();
    ring_to_send.push_back(header(1, 0, 0, 0, 8'h00));
    ring_to_send.push_back(16'h0000);
    wait (dut.u_reg_ring.request);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_wait(2);
    check(ring_seen.size() == 2 && (ring_seen[0] == header(1, 0, 1, 1, 0) || ring_seen[0] == header(1, 0, 1, 0, 0)),
          "access cut by a core reset is answered");
    repeat (600) @(posedge clk);
    ring_expect(0, 8'h01, 16'h0000, 0, 16'h0001, "access after a core reset mid-handshake");
  endtask

  task automatic test_ring_reset();
    $display("-- ring reset mid-frame and mid-handshake");
    ring_seen.delete();
    ring_to_send.push_back(header(0, 0, 0, 0, 8'h00));
    wait (ring_to_send.size() == 0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    check(!ring_in_ready && !ring_out_valid, "ring node quiet in reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_expect(0, 8'h01, 16'h0000, 0, 16'h0001, "access after a ring reset mid-frame");

    // ring reset while the core holds the acknowledge
    ring_seen.delete();
    ring_to_send.push_back(header(1, 1, 0, 0, 8'h04));
    ring_to_send.push_back(16'h0001);
    wait (dut.u_reg_file.ack);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    check(!dut.u_reg_file.ack, "core dropped the handshake");
    ring_expect(0, 8'h04, 16'h0000, 0, 16'h0001, "write that reached the core completed");
    ring_expect(1, 8'h04, 16'h0000, 0, 16'h0000, "CONTROL cleared again");
  endtask

  task automatic tap_read_status(output logic [17:0] status);
    logic [3:0]  ir;
    logic [63:0] dr;
    tap_ir(4'h9, ir);
    tap_dr(18, 64'd0, dr);
    status = dr[17:0];
  endtask

  task automatic test_tap_basic();
    logic [3:0]  ir;
    logic [63:0] dr;
    $display("-- tap instructions");
    trst_n = 1'b0;
    #120;
    trst_n = 1'b1;
    tap_idle(2);
    tap_dr(32, 64'd0, dr);
    check(dr[31:0] == 32'h15843001, $sformatf("IDCODE after reset %08h", dr[31:0]));
    tap_ir(4'hf, ir);
    check(ir == 4'b0001, $sformatf("IR captures %b", ir));
    tap_dr(8, 64'hb5, dr);
    check(dr[7:0] == 8'h6a, $sformatf("BYPASS delays by one bit: %02h", dr[7:0]));
    tap_ir(4'h0, ir);
    tap_dr(4, 64'hf, dr);
    check(dr[3:0] == 4'he, "code 0 is BYPASS");
    tap_ir(4'h5, ir);
    tap_dr(4, 64'hf, dr);
    check(dr[3:0] == 4'he, "code 5 is BYPASS");
    tap_ir(4'h1, ir);
    tap_dr(40, 64'hff_0000_0000, dr);
    check(dr[31:0] == 32'h15843001 && dr[39:32] == 8'h00, "IDCODE selected, tdi follows after 32 bits");
    tap_ir(4'ha, ir);
    tap_dr(5, 64'd21, dr);
    tap_dr(5, 64'd3, dr);
    check(dr[4:0] == 5'd21, "BIST_SELECT reads back");
    tap_ir(4'hf, ir);
    tap_reset_by_tms();
    tap_dr(32, 64'd0, dr);
    check(dr[31:0] == 32'h15843001, "five tms ones select IDCODE again");
    tap_ir(4'hb, ir);
    tap_dr(2, 64'd0, dr);
    check(dr[1:0] == 2'b00, "no result before a run");
    // pause states keep the shift register
    tap_ir(4'h1, ir);
    begin
      bit b;
      logic [31:0] got;
      tap_step(1, 0, b);
      tap_step(0, 0, b);
      tap_step(0, 0, b);
      for (int i = 0; i < 16; i++) begin
        tap_step(i == 15, 0, b);
        got[i] = b;
      end
      tap_step(0, 0, b);
      tap_step(0, 0, b);
      tap_step(1, 0, b);
      tap_step(0, 0, b);
      for (int i = 16; i < 32; i++) begin
        tap_step(i == 31, 0, b);
        got[i] = b;
      end
      tap_step(1, 0, b);
      tap_step(0, 0, b);
      check(got == 32'h15843001, "IDCODE across Pause-DR");
    end
  endtask

  task automatic test_bist();
    logic [3:0]  ir;
    logic [63:0] dr;
    logic [17:0] status;
    longint      start_cycle;
    longint      end_cycle;
    int          polls;
    logic [15:0] h;
    logic [15:0] d;
    $display("-- bist through the tap");
    dut.u_part1.fail_pattern = 7'b0001000;
    dut.u_part3.fail_pattern = 7'b1000000;
    dut.u_part0.bist_cycles  = 500;
    dut.u_part2.bist_cycles  = 700;
    for (int q = 0; q < 4; q++) begin
      req_gap[q] = 50;
      for (int n = 0; n < 30; n++)
        to_send[q].push_back(random_request(n));
    end
    tap_ir(4'h8, ir);
    fork
      begin
        wait (dut.u_bist_seq.running);
        @(posedge clk);
        start_cycle = cycle - 1;
        wait (!dut.u_bist_seq.running);
        @(posedge clk);
        end_cycle = cycle - 1;
      end
    join_none
    tap_dr(1, 64'd1, dr);
    tap_idle(3);
    tap_dr(1, 64'd1, dr);
    tap_read_status(status);
    check(status[16] && !status[17] && status[15:0] == 16'd0, $sformatf("status while running %05h", status));
    ring_access(0, 8'h02, 16'h0000, h, d);
    check(d == 16'h0010, $sformatf("STATUS while running %04h", d));
    polls = 0;
    do begin
      tap_read_status(status);
      polls++;
    end while (!status[17] && polls < 100);
    check(status[17] && !status[16], "run done");
    check(status[15:0] == 16'(end_cycle - start_cycle), $sformatf("length %0d, run took %0d", status[15:0], end_cycle - start_cycle));
    check(dut.u_part0.bist_runs == 1 && dut.u_part3.bist_runs == 1, "one run, the second start ignored");
    wait_drained(5000);
    for (int q = 0; q < 4; q++)
      req_gap[q] = 0;
    ring_access(0, 8'h02, 16'h0000, h, d);
    check(d == 16'h006f, $sformatf("STATUS after a failing run %04h", d));
    tap_ir(4'ha, ir);
    tap_dr(5, 64'd10, dr);
    tap_ir(4'hb, ir);
    tap_dr(2, 64'd0, dr);
    check(dr[1:0] == 2'b11, "macro 10 tested and failed");
    tap_ir(4'ha, ir);
    tap_dr(5, 64'd9, dr);
    tap_ir(4'hb, ir);
    tap_dr(2, 64'd0, dr);
    check(dr[1:0] == 2'b10, "macro 9 tested and passed");
    tap_ir(4'ha, ir);
    tap_dr(5, 64'd27, dr);
    tap_ir(4'hb, ir);
    tap_dr(2, 64'd0, dr);
    check(dr[1:0] == 2'b11, "macro 27 tested and failed");
    tap_ir(4'ha, ir);
    tap_dr(5, 64'd30, dr);
    tap_ir(4'hb, ir);
    tap_dr(2, 64'd0, dr);
    check(dr[1:0] == 2'b00, "macro 30 does not exist");

    // a tap reset leaves a run going and its results readable
    dut.u_part1.fail_pattern = 7'd0;
    dut.u_part3.fail_pattern = 7'd0;
    tap_ir(4'h8, ir);
    tap_dr(1, 64'd1, dr);
    tap_idle(4);
    trst_n = 1'b0;
    #120;
    trst_n = 1'b1;
    tap_idle(2);
    check(dut.u_bist_seq.running, "run continues through a tap reset");
    polls = 0;
    do begin
      tap_read_status(status);
      polls++;
    end while (!status[17] && polls < 100);
    check(status[17] && dut.u_part0.bist_runs == 2, "second run done");
    tap_ir(4'ha, ir);
    tap_dr(5, 64'd10, dr);
    tap_ir(4'hb, ir);
    tap_dr(2, 64'd0, dr);
    check(dr[1:0] == 2'b10, "macro 10 passed the second run");
    ring_access(0, 8'h02, 16'h0000, h, d);
    check(d == 16'h002f, $sformatf("STATUS after a clean run %04h", d));
  endtask

  task automatic test_bist_core_reset();
    logic [3:0]  ir;
    logic [63:0] dr;
    logic [17:0] status;
    $display("-- core reset during a run");
    tap_ir(4'h8, ir);
    tap_dr(1, 64'd1, dr);
    tap_idle(10);
    check(dut.u_bist_seq.running, "run started");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    tap_idle(4);
    tap_read_status(status);
    check(status == 18'd0, $sformatf("status after a core reset %05h", status));
    repeat (200) @(posedge clk);
    check(!dut.u_bist_seq.running, "no run after the core reset");
  endtask

  task automatic test_scan();
    $display("-- scan outputs");
    scan_in = 24'ha5c3f1;
    #1;
    check(scan_out == 24'd0, "scan_out low outside test mode");
    test_mode = 1'b1;
    #1;
    check(scan_out == 24'ha5c3f1, "chains pass through the partitions in test mode");
    test_mode = 1'b0;
    scan_in   = 24'd0;
  endtask

  task automatic test_bist_start_across_reset();
    logic [3:0]  ir;
    logic [63:0] dr;
    int          runs;
    $display("-- start request high as the core leaves reset");
    runs = dut.u_part0.bist_runs;
    tap_ir(4'h8, ir);
    @(negedge clk);
    rst_n = 1'b0;
    fork
      tap_dr(1, 64'd1, dr);
      begin
        wait (dut.bist_request);
        #5;
        rst_n = 1'b1;
      end
    join
    repeat (100) @(posedge clk);
    check(!dut.u_bist_seq.running && dut.u_part0.bist_runs == runs, "a level already high at release starts nothing");
    repeat (600) @(posedge clk);
    tap_dr(1, 64'd1, dr);
    tap_idle(4);
    check(dut.u_bist_seq.running, "the next request starts a run");
    wait (!dut.u_bist_seq.running);
    repeat (600) @(posedge clk);
  endtask

  task automatic test_pop_cut_by_bist();
    logic [3:0]  ir;
    logic [63:0] dr;
    node_t       n;
    node_t       nodes[$];
    $display("-- pending pop when a bist run empties the heap");
    dut.u_part0.pop_stall = 1'b1;
    dut.u_part0.add_node(dut.now, 9'd3, 5'd3, 1'b1);
    repeat (10) @(posedge clk);
    check(dut.u_expiry_merge.state == 2'd1 && dut.pop_valid == 4'b0001, "pop waits at partition 0");
    tap_ir(4'h8, ir);
    tap_dr(1, 64'd1, dr);
    tap_idle(4);
    wait (!dut.u_bist_seq.running);
    repeat (600) @(posedge clk);
    dut.u_part0.pop_stall = 1'b0;
    check(dut.u_expiry_merge.state == 2'd0 && dut.pop_valid == 4'b0000, "merge gave up the pop");
    events_seen.delete();
    n.partition = 0; n.deadline = dut.now + 32'd3; n.handle = 9'd8; n.generation = 5'd9; n.live = 1; n.order = 0;
    nodes.push_back(n);
    add_node(n);
    run_ticks(6, 0);
    repeat (30) @(posedge clk);
    check_events(nodes, dut.now - 32'd6, "after bist");
  endtask

  initial begin
    for (int q = 0; q < 4; q++)
      first_valid_cycle[q] = -1;
    #200;
    trst_n = 1'b1;
    test_ring_ready_after_reset();
    test_reset();
    test_scan();
    test_latency();
    test_request_round_robin();
    test_response_round_robin();
    test_random_traffic(300, 0);
    test_random_traffic(300, 40);
    test_throughput();
    test_registers();
    test_ring_core_reset();
    test_ring_reset();
    test_expiry_fixed();
    test_expiry_random(120, 32'd200);
    test_expiry_random(120, 32'd65400);
    test_expiry_random(120, 32'hffff_ff80);
    test_tap_basic();
    test_bist();
    test_bist_core_reset();
    test_bist_start_across_reset();
    test_pop_cut_by_bist();
    test_random_traffic(100, 20);

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0)
      $display("PASS");
    else
      $fatal(1, "FAIL");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "timeout");
  end

endmodule
