`timescale 1ns/1ps

module xcm_tb;

  import xcm_model_pkg::*;
  import xcm_bench_pkg::*;

  // clocks, asynchronous to each other
  real  clk_period = 8.0;
  logic clk = 0;
  logic ring_clk = 0;
  logic tck = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    #0.7;
    forever begin
      clk = 1;
      #(clk_period / 2.0);
      clk = 0;
      #(clk_period / 2.0);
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

  // design under test
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        trst_n = 0;
  logic        req_valid [4];
  wire         req_ready [4];
  logic [63:0] req_data [4];
  wire         rsp_valid [4];
  logic        rsp_ready [4];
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
  logic        tms = 1;
  logic        tdi = 0;
  wire         tdo;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [23:0] scan_in = 0;
  wire  [23:0] scan_out;

  initial
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 0;
      req_data[p] = 0;
      rsp_ready[p] = 1;
    end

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

  // bench state
  xcm_model      model = new();
  xcm_scoreboard board = new(model);
  xcm_random     random = new(64'd1);
  string         test_name = "basic";
  longint        cycle = 0;
  bit            finished = 0;
  bit            trace = 0;

  task automatic finish_run();
    string counts = "";
    for (int status = 0; status < 7; status++)
      counts = {counts, $sformatf(" %s %0d", status_name(status), board.status_count[status])};
    $display("responses:%s, events %0d, cycles %0d", counts, board.events_taken, cycle);
    if (board.errors == 0 && model.part[0].rule_failures + model.part[1].rule_failures +
        model.part[2].rule_failures + model.part[3].rule_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %s", test_name, board.errors != 0 ? board.first_error : "reference model rule broken");
    finished = 1;
    $finish;
  endtask

  function automatic void fail(string why);
    board.fail($sformatf("cycle %0d: %s", cycle, why));
  endfunction

  // stop soon after the first errors, since later ones follow from them
  always @(posedge clk)
    if (board.errors >= 8 && !finished)
      finish_run();

  // port traffic
  localparam int TRAFFIC_NONE     = 0;
  localparam int TRAFFIC_STEERED  = 1;
  localparam int TRAFFIC_RANDOM   = 2;

  request_t  send_queue [4][$];
  bit [7:0]  next_tag [4];
  int        traffic = TRAFFIC_NONE;
  bit [3:0]  traffic_ports = 4'hf;
  int        offer_percent = 100;
  int        rsp_ready_percent = 100;
  int        port_ready_percent [4] = '{-1, -1, -1, -1};
  bit [3:0]  steer_mask [4] = '{4'hf, 4'hf, 4'hf, 4'hf};
  longint    rsp_stalled [4];
  int        exp_ready_percent = 100;
  bit        exp_stalled = 0;
  int        timeout_percent = 25;
  int        timeout_limit = 500;
  int        opcode_weight [4] = '{35, 25, 20, 20};
  longint    steered_count [4];
  bit [39:0] port_pool [4][4][$];
  bit [39:0] shared_pool [$];

  // a key of partition q whose buckets come from the random stream
  function automatic bit [39:0] key_in(int q);
    bit [39:0] seed = random.next();
    bit [17:0] hash = hash_of(seed);
    hash[1:0] = q;
    return key_with_hash(hash, seed);
  endfunction

  // keys of partition q with each way-0 bucket used by at most two, so that none needs the stash
  function automatic bit [39:0] spread_key(int q, int index);
    bit [39:0] seed = random.next();
    bit [17:0] hash = hash_of(seed);
    hash[1:0] = q;
    hash[9:2] = index % 256;
    hash[17:10] = (index * 37 + index / 256) % 256;
    return key_with_hash(hash, seed);
  endfunction

  function automatic bit [1:0] pick_opcode();
    int draw = random.below(opcode_weight[0] + opcode_weight[1] + opcode_weight[2] + opcode_weight[3]);
    for (int op = 0; op < 4; op++) begin
      if (draw < opcode_weight[op])
        return op;
      draw -= opcode_weight[op];
    end
    return OP_LOOKUP;
  endfunction

  function automatic request_t generate_request(int p);
    request_t request;
    bit [39:0] key;
    if (traffic == TRAFFIC_STEERED) begin
      int q;
      do begin
        q = (steered_count[p] + p) % 4;
        steered_count[p]++;
      end while (!steer_mask[p][q]);
      key = port_pool[p][q][random.below(port_pool[p][q].size())];
    end else
      key = shared_pool[random.below(shared_pool.size())];
    request.opcode = pick_opcode();
    request.tag = 0;
    request.timeout = random.chance(timeout_percent) ? 14'(1 + random.below(timeout_limit)) : 14'd0;
    request.key = key;
    return request;
  endfunction

  function automatic void send(int p, bit [1:0] opcode, bit [39:0] key, int timeout);
    request_t request;
    request.opcode = opcode;
    request.tag = 0;
    request.timeout = timeout;
    request.key = key;
    send_queue[p].push_back(request);
  endfunction

  // ready watch: first rise after each reset or clear
  longint reset_release_edge = -1;
  bit     ready_free = 0;
  int     idle_cycles = 0;
  bit     check_ready_rise = 0;
  int     held_run = 0;

  // handshake history for the stability rule
  bit          rsp_hold [4];
  bit [31:0]   rsp_held [4];
  bit          exp_hold = 0;
  bit [31:0]   exp_held;
  int          tick_left = 0;
  int          tick_spacing = 1;
  int          tick_gap = 0;
  bit          outputs_checked = 0;
  int          reset_edges = 0;
  bit          latency_watch = 0;
  longint      latency_accept = -1;
  longint      latency_response = -1;
  response_t   last_response [4];
  request_t    offered;

  always @(posedge clk) begin
    cycle++;

    if (outputs_checked && rst_n) begin
      // control outputs are never unknown, and data is known whenever it is valid
      if ($isunknown({exp_valid, scan_out, tdo, ring_in_ready, ring_out_valid}) || exp_valid && $isunknown(exp_data) ||
          ring_out_valid && $isunknown(ring_out_data))
        fail($sformatf("an output is unknown: exp %b %h, scan_out %h, tdo %b, ring %b %b %h", exp_valid, exp_data,
                       scan_out, tdo, ring_in_ready, ring_out_valid, ring_out_data));
      for (int p = 0; p < 4; p++)
        if ($isunknown({req_ready[p], rsp_valid[p]}) || rsp_valid[p] && $isunknown(rsp_data[p]))
          fail($sformatf("an output of port %0d is unknown: %b %b %h", p, req_ready[p], rsp_valid[p], rsp_data[p]));
    end
    if (scan_out !== 24'd0)
      fail($sformatf("scan_out %06h with test_mode low", scan_out));

    if (!rst_n) begin
      // at power-up the first edge in reset samples outputs that the reset has not reached yet
      reset_edges++;
      if (reset_edges >= 2) begin
        for (int p = 0; p < 4; p++) begin
          if (req_ready[p] !== 1'b0)
            fail($sformatf("port %0d req_ready high in reset", p));
          if (rsp_valid[p] !== 1'b0)
            fail($sformatf("port %0d rsp_valid high in reset", p));
        end
        if (exp_valid !== 1'b0)
          fail("exp_valid high in reset");
      end
      for (int p = 0; p < 4; p++)
        rsp_hold[p] = 0;
      exp_hold = 0;
      reset_release_edge = -1;
    end else begin
      reset_edges = 0;
      if (reset_release_edge < 0)
        reset_release_edge = cycle;

      // ready rises once, within 530 cycles of the first edge out of reset
      if (check_ready_rise) begin
        if (req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3]) begin
          if (cycle - 1 - reset_release_edge > 530 || cycle - 1 - reset_release_edge < 512)
            fail($sformatf("req_ready rose %0d cycles after the first edge out of reset",
                           cycle - 1 - reset_release_edge));
          check_ready_rise = 0;
        end else if (cycle - reset_release_edge > 532) begin
          fail("req_ready did not rise within 530 cycles of reset");
          check_ready_rise = 0;
        end
      end

      // the stability rule on every output channel
      for (int p = 0; p < 4; p++) begin
        if (rsp_hold[p] && (rsp_valid[p] !== 1'b1 || rsp_data[p] !== rsp_held[p]))
          fail($sformatf("port %0d response %08h changed before it was taken", p, rsp_held[p]));
        rsp_hold[p] = rsp_valid[p] && !rsp_ready[p];
        rsp_held[p] = rsp_data[p];
      end
      if (exp_hold && (exp_valid !== 1'b1 || exp_data !== exp_held))
        fail($sformatf("event %08h changed before it was taken", exp_held));
      exp_hold = exp_valid && !exp_ready;
      exp_held = exp_data;

      if (tick)
        board.tick(cycle);

      for (int p = 0; p < 4; p++)
        if (req_valid[p] && req_ready[p]) begin
          if (p == 0 && latency_watch && latency_accept < 0)
            latency_accept = cycle;
          board.accept(p, request_t'(req_data[p]), cycle);
          if (trace)
            $display("%0d port %0d takes %s", cycle, p, request_text(request_t'(req_data[p])));
        end
      if (latency_watch && latency_accept >= 0 && latency_response < 0 && rsp_valid[0])
        latency_response = cycle;
      for (int p = 0; p < 4; p++)
        if (rsp_valid[p] && !rsp_ready[p])
          rsp_stalled[p]++;
      for (int p = 0; p < 4; p++)
        if (rsp_valid[p] && rsp_ready[p]) begin
          last_response[p] = response_t'(rsp_data[p]);
          if (trace)
            $display("%0d port %0d answers %s", cycle, p, response_text(last_response[p]));
          board.respond(p, last_response[p], cycle);
        end
      if (exp_valid && exp_ready) begin
        if (trace)
          $display("%0d event %08h", cycle, exp_data);
        board.expire(expiry_t'(exp_data), cycle);
      end

      // BIST holds every port for thousands of cycles
      if (!req_ready[0] && !req_ready[1] && !req_ready[2] && !req_ready[3])
        held_run++;
      else
        held_run = 0;

      // with nothing in flight and nothing holding them, the ports are ready
      if (board.outstanding_total() == 0 && !req_valid[0] && !req_valid[1] && !req_valid[2] && !req_valid[3])
        idle_cycles++;
      else
        idle_cycles = 0;
      if (ready_free && idle_cycles > 4)
        for (int p = 0; p < 4; p++)
          if (!req_ready[p])
            fail($sformatf("port %0d req_ready low while idle", p));

      board.resolve_all(cycle);
    end

    // drivers
    for (int p = 0; p < 4; p++) begin
      if (!(req_valid[p] && !(req_ready[p] && rst_n))) begin
        if (traffic != TRAFFIC_NONE && traffic_ports[p] && send_queue[p].size() == 0 && random.chance(offer_percent))
          send_queue[p].push_back(generate_request(p));
        if (send_queue[p].size() != 0 && (traffic != TRAFFIC_NONE || random.chance(offer_percent))) begin
          offered = send_queue[p].pop_front();
          offered.tag = next_tag[p];
          next_tag[p]++;
          req_valid[p] <= 1;
          req_data[p] <= offered;
        end else
          req_valid[p] <= 0;
      end
      rsp_ready[p] <= random.chance(port_ready_percent[p] >= 0 ? port_ready_percent[p] : rsp_ready_percent);
    end
    exp_ready <= !exp_stalled && random.chance(exp_ready_percent);

    if (tick_left > 0 && tick_gap == 0) begin
      tick <= 1;
      tick_left--;
      tick_gap = tick_spacing - 1;
    end else begin
      tick <= 0;
      if (tick_gap > 0)
        tick_gap--;
    end
  end

  // the bench's own edge work is done by the time a task looks
  task automatic cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #0.01;
    end
  endtask

  // everything sent has been answered and explained
  task automatic wait_answered(int limit = 40000);
    int waited = 0;
    while (send_queue[0].size() + send_queue[1].size() + send_queue[2].size() + send_queue[3].size() != 0 ||
           req_valid[0] || req_valid[1] || req_valid[2] || req_valid[3] ||
           board.outstanding_total() != 0 || board.pending_total() != 0) begin
      cycles(1);
      waited++;
      if (waited == limit) begin
        for (int p = 0; p < 4; p++)
          if (board.outstanding[p].size() != 0)
            fail($sformatf("port %0d: no response to %s accepted in cycle %0d", p,
                           request_text(board.outstanding[p][0].request), board.outstanding[p][0].accepted));
        if (board.outstanding_total() == 0)
          fail("requests were not taken or not explained");
        return;
      end
    end
  endtask

  // stale nodes that the partitions may still be dropping
  function automatic int stale_total();
    int total = 0;
    for (int q = 0; q < 4; q++)
      total += model.part[q].heap.size() - model.settled_size(q);
    return total;
  endfunction

  // every due node has left: live ones as events, stale ones silently
  task automatic settle(bit drain = 1);
    int waited = 0;
    int limit;
    string why;
    wait_answered();
    limit = 200 + 40 * model.due_count(0);
    while (model.due_count(1) != 0 || board.pending_total() != 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        if (model.due_count(1) != 0)
          fail($sformatf("%0d due live nodes sent no event", model.due_count(1)));
        for (int q = 0; q < 4; q++)
          for (int i = 0; i < board.pending[q].size(); i++) begin
            fail($sformatf("partition %0d: %s is still unexplained", q, board.entry_text(board.pending[q][i])));
            break;
          end
        break;
      end
    end
    cycles(40 + 12 * model.due_count(0) + 8 * stale_total());
    if (drain && model.drain(why) != 0)
      fail(why);
  endtask

  task automatic advance(int count, int spacing = 1);
    if (board.outstanding_total() != 0)
      fail("bench: ticks with requests in flight");
    tick_spacing = spacing;
    tick_left = count;
    while (tick_left != 0 || tick)
      cycles(1);
    cycles(4);
  endtask

  task automatic start_traffic(int kind);
    for (int p = 0; p < 4; p++)
      steered_count[p] = 0;
    traffic = kind;
  endtask

  task automatic stop_traffic();
    traffic = TRAFFIC_NONE;
    for (int p = 0; p < 4; p++)
      send_queue[p].delete();
    wait_answered();
  endtask

  // register ring
  localparam bit [3:0] RING_NODE = 4'd1;

  typedef struct {
    int        id;
    bit [15:0] header;
    bit [15:0] data;
    bit        passthrough;
    bit        allow_ok;
    bit        allow_error;
    bit        allow_noreg;
    bit [15:0] value;
    bit [15:0] mask;
    bit        other_valid;
    bit [15:0] other;
    bit        ranged;
    bit [15:0] low;
  } ring_check_t;

  bit [15:0]   ring_words [$];
  ring_check_t ring_expect [$];
  int          ring_next_id = 0;
  bit [15:0]   ring_result [int];
  bit [1:0]    ring_status [int];
  bit          ring_lost [int];
  bit [15:0]   ring_first;
  bit          ring_half = 0;
  int          ring_ready_percent = 100;
  int          ring_gap_percent = 0;
  int          ring_edges_after_release = 0;
  bit          ring_check_release = 1;
  longint      ring_word_edge = 0;
  longint      ring_edge = 0;
  longint      ring_header_edge [int];
  int          ring_reset_edges = 0;
  bit          ring_out_hold = 0;
  bit [15:0]   ring_out_held;
  bit          ring_first_word_check = 0;
  longint      ring_first_word_edge = -1;
  int          ring_frames_in = 0;

  // a register access in flight, from its data word taken to its response header sent
  bit        ring_in_half = 0;
  bit [15:0] ring_in_header;
  bit        ring_access_open = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      ring_in_half = 0;
      ring_access_open = 0;
      ring_reset_edges++;
      if (ring_reset_edges >= 2 && ring_in_ready !== 1'b0)
        fail("ring_in_ready high in ring reset");
      if (ring_reset_edges >= 2 && ring_out_valid !== 1'b0)
        fail("ring_out_valid high in ring reset");
      ring_edges_after_release = 0;
      ring_out_hold = 0;
      ring_half = 0;
    end else begin
      ring_reset_edges = 0;
      ring_edges_after_release++;
      if (ring_check_release && ring_edges_after_release <= 3 && ring_in_ready)
        fail($sformatf("ring_in_ready high at edge %0d after ring reset", ring_edges_after_release));
      if (ring_check_release && ring_edges_after_release == 4 && !ring_in_ready)
        fail("ring_in_ready not high after the third edge after ring reset");

      if (ring_out_hold && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_held))
        fail($sformatf("ring word %04h changed before it was taken", ring_out_held));
      ring_out_hold = ring_out_valid && !ring_out_ready;
      ring_out_held = ring_out_data;

      // the node holds the access's address and data still for the core, so it takes no word meanwhile
      ring_held_during_access: assert (!(ring_access_open && ring_in_valid && ring_in_ready))
        else fail($sformatf("ring_held_during_access: word %04h taken while the access %04h is in flight",
                            ring_in_data, ring_in_header));
      if (ring_out_valid && ring_out_ready && !ring_half)
        ring_access_open = 0;

      if (ring_in_valid && ring_in_ready) begin
        if (!ring_in_half)
          ring_in_header = ring_in_data;
        else if (ring_in_header[15:12] == RING_NODE && !ring_in_header[10])
          ring_access_open = 1;
        ring_in_half = !ring_in_half;
        if (ring_first_word_check && ring_first_word_edge < 0)
          ring_first_word_edge = ring_edges_after_release;
        if (ring_words.size() != 0)
          void'(ring_words.pop_front());
        ring_word_edge = ring_edge;
      end

      if (ring_out_valid && ring_out_ready) begin
        if (!ring_half) begin
          ring_first = ring_out_data;
          ring_half = 1;
        end else begin
          ring_half = 0;
          check_frame(ring_first, ring_out_data);
        end
      end
    end

    if (!(ring_in_valid && !ring_in_ready) || !ring_rst_n) begin
      if (ring_words.size() != 0 && !random.chance(ring_gap_percent)) begin
        ring_in_valid <= 1;
        ring_in_data <= ring_words[0];
      end else
        ring_in_valid <= 0;
    end
    ring_out_ready <= random.chance(ring_ready_percent);
  end

  function automatic void check_frame(bit [15:0] header, bit [15:0] data);
    ring_check_t check;
    bit [1:0] status = header[9:8];
    if (ring_expect.size() == 0) begin
      fail($sformatf("ring frame %04h %04h came out unasked", header, data));
      return;
    end
    check = ring_expect.pop_front();
    ring_result[check.id] = data;
    ring_status[check.id] = status;
    if (check.passthrough) begin
      if (header != check.header || data != check.data)
        fail($sformatf("ring frame %04h %04h passed on as %04h %04h", check.header, check.data, header, data));
      return;
    end
    if ({header[15:11], header[7:0]} != {check.header[15:11], check.header[7:0]} || !header[10] ||
        !(status == 2'd0 && check.allow_ok || status == 2'd1 && check.allow_error ||
          status == 2'd2 && check.allow_noreg)) begin
      fail($sformatf("ring request %04h %04h answered with header %04h", check.header, check.data, header));
      return;
    end
    if (status == 2'd0 && check.ranged && (data < check.low || data > check.value))
      fail($sformatf("register %02h reads %04h, expected %04h to %04h", check.header[7:0], data, check.low,
                     check.value));
    else if (status == 2'd0 && !check.ranged && (data & check.mask) != (check.value & check.mask) &&
        !(check.other_valid && data == check.other))
      fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", check.header[7:0], data, check.value,
                     check.mask));
    if (status != 2'd0 && data != 0)
      fail($sformatf("ring request %04h answered status %0d with data %04h", check.header, status, data));
  endfunction

  // the register file as the bench knows it
  bit [15:0] control_value = 0;
  bit        bist_done_seen = 0;
  bit        bist_failed_seen = 0;
  bit        stash_free = 0;
  bit        ring_error_allowed = 0;
  bit        ring_loose = 0;

  function automatic ring_check_t register_check(bit [7:0] address, bit write, bit [15:0] data);
    ring_check_t check;
    check.allow_ok = 1;
    check.allow_error = ring_error_allowed;
    check.allow_noreg = 0;
    check.mask = 16'hffff;
    check.other_valid = 0;
    check.value = 0;
    case (address) inside
      8'h00: check.value = 16'h5843;
      8'h01: check.value = 16'h0001;
      8'h02: check.value = {9'd0, bist_failed_seen, bist_done_seen, 1'b0, 4'hf};
      8'h03: check.value = model.now[15:0];
      8'h04: begin
        if (write)
          control_value = data & 16'h0001;
        check.value = control_value;
      end
      [8'h10:8'h13]: check.value = model.part[address - 8'h10].open_total;
      // stale roots may or may not have left yet
      [8'h14:8'h17]: begin
        check.value = model.part[address - 8'h14].heap.size();
        check.low = model.settled_size(address - 8'h14);
        check.ranged = 1;
      end
      [8'h18:8'h1b]: begin
        check.value = 0;
        check.mask = stash_free ? 16'hffff : 16'hffe0;
      end
      [8'h1c:8'h1f]: begin
        check.value = 0;
        check.mask = stash_free || (write && data[1]) ? 16'hffff : 16'hfffd;
      end
      default: begin
        check.allow_ok = 0;
        check.allow_noreg = 1;
      end
    endcase
    if (ring_loose && address inside {[8'h02:8'h03], [8'h10:8'h1f]}) begin
      check.mask = 0;
      check.ranged = 0;
    end
    return check;
  endfunction

  function automatic int ring_send(bit [15:0] header, bit [15:0] data, ring_check_t check);
    check.id = ring_next_id++;
    check.header = header;
    check.data = data;
    ring_expect.push_back(check);
    ring_words.push_back(header);
    ring_words.push_back(data);
    return check.id;
  endfunction

  function automatic int ring_pass(bit [15:0] header, bit [15:0] data);
    ring_check_t check;
    check.passthrough = 1;
    return ring_send(header, data, check);
  endfunction

  function automatic int ring_request(bit [7:0] address, bit write, bit [15:0] data);
    return ring_send({RING_NODE, write, 1'b0, 2'b00, address}, data, register_check(address, write, data));
  endfunction

  task automatic ring_wait(int id, output bit [15:0] data, output bit lost);
    int waited = 0;
    lost = 0;
    data = 0;
    while (!ring_result.exists(id) && !ring_lost.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("ring frame %0d got no answer", id));
        lost = 1;
        return;
      end
    end
    lost = ring_lost.exists(id);
    if (!lost)
      data = ring_result[id];
  endtask

  task automatic reg_read(bit [7:0] address, output bit [15:0] data);
    bit lost;
    ring_wait(ring_request(address, 0, 0), data, lost);
  endtask

  task automatic reg_write(bit [7:0] address, bit [15:0] value);
    bit [15:0] data;
    bit lost;
    ring_wait(ring_request(address, 1, value), data, lost);
  endtask

  task automatic check_registers();
    bit [15:0] data;
    if (board.outstanding_total() == 0 && board.pending_total() == 0)
      cycles(40 + 8 * stale_total());
    for (int q = 0; q < 4; q++) begin
      reg_read(8'h10 + q, data);
      reg_read(8'h14 + q, data);
      reg_read(8'h18 + q, data);
      reg_read(8'h1c + q, data);
    end
    reg_read(8'h02, data);
    reg_read(8'h03, data);
  endtask

  // frames in flight are lost in a ring reset
  function automatic void ring_flush();
    foreach (ring_expect[i])
      ring_lost[ring_expect[i].id] = 1;
    ring_expect.delete();
    ring_words.delete();
    ring_half = 0;
  endfunction

  // TAP
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  int  tap_state = TAP_RESET;
  bit  tap_sample;
  longint tap_update_cycle = -1;

  function automatic int tap_next(int state, bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo is low unless a register shifts
  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_state <= TAP_RESET;
    else begin
      tap_sample = tdo;
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo high in TAP state %0d", tap_state));
      if (tap_state == TAP_UPDATE_DR)
        tap_update_cycle = cycle;
      tap_state <= tap_next(tap_state, tms);
    end

  // The trst_n multicycles time its recovery at the falling-edge tdo flop one edge late. That holds only
  // while the flop loads zero, so tdo stays low on the first falling edges after the release.
  tdo_low_after_trst: assert property (@(negedge tck) trst_n && !$past(trst_n, 3) |-> tdo == 0)
    else fail("tdo_low_after_trst: tdo high on one of the first falling edges of tck after trst_n rose");

  task automatic tap_step(bit mode, bit data, output bit sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    #1;
    sample = tap_sample;
  endtask

  task automatic tap_reset();
    bit sample;
    repeat (5)
      tap_step(1, 0, sample);
    tap_step(0, 0, sample);
  endtask

  task automatic tap_ir(bit [3:0] code);
    bit sample;
    bit [3:0] captured;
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
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b (code %h, state %0d, trst_n %b)", captured, code, tap_state, trst_n));
  endtask

  task automatic tap_dr(int length, bit [63:0] data, output bit [63:0] captured);
    bit sample;
    captured = 0;
    tap_step(1, 0, sample);
    tap_step(0, 0, sample);
    tap_step(0, 0, sample);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], sample);
      captured[i] = sample;
    end
    tap_step(1, 0, sample);
    tap_step(0, 0, sample);
  endtask

  task automatic check_idcode();
    bit [63:0] captured;
    tap_ir(4'h1);
    tap_dr(32, 0, captured);
    if (captured[31:0] != 32'h15843001)
      fail($sformatf("IDCODE reads %08h", captured[31:0]));
  endtask

  task automatic check_bypass(bit [3:0] code);
    bit [63:0] pattern = random.next();
    bit [63:0] captured;
    tap_ir(code);
    tap_dr(40, pattern, captured);
    if (captured[39:0] != {pattern[38:0], 1'b0})
      fail($sformatf("instruction %h does not bypass: sent %010h, got %010h", code, pattern[39:0],
                     captured[39:0]));
  endtask

  task automatic bist_request(bit value);
    bit [63:0] captured;
    tap_ir(4'h8);
    tap_dr(1, value, captured);
  endtask

  task automatic bist_status(output bit done, output bit running, output bit [15:0] length);
    bit [63:0] captured;
    tap_ir(4'h9);
    tap_dr(18, 0, captured);
    done = captured[17];
    running = captured[16];
    length = captured[15:0];
  endtask

  task automatic bist_result(int index, output bit [1:0] result);
    bit [63:0] captured;
    tap_ir(4'hA);
    tap_dr(5, index, captured);
    tap_ir(4'hB);
    tap_dr(2, 0, captured);
    result = captured[1:0];
  endtask

  // macro 7p + m by the end of its instance path, which the RTL and the netlists share
  function automatic string macro_path(int index);
    string place;
    case (index % 7)
      0, 1, 2, 3: place = $sformatf("u_table.g_slot[%0d].u_sram", index % 7);
      4:          place = "u_state.g_memory.u_sram";
      5:          place = "u_heap.u_memory.u_level7";
      default:    place = "u_heap.u_memory.u_level8";
    endcase
    return $sformatf("u_part%0d.%s.u_macro", index / 7, place);
  endfunction

  // a read data bit held stuck at the macro's pins until the next BIST run has ended
  bit [27:0] stuck_macros = 0;

  function automatic void hold_stuck_bit(int index, int bit_index, bit value);
    sram_fault::hold(macro_path(index), bit_index, value);
    stuck_macros[index] = 1;
  endfunction

  function automatic void release_stuck_bits();
    sram_fault::release_all();
    stuck_macros = 0;
  endfunction

  // every macro tested, and exactly the faulty ones failed
  task automatic check_bist_results(bit [27:0] faulty);
    bit [1:0] result;
    for (int index = 0; index < 28; index++) begin
      bist_result(index, result);
      if (result != {1'b1, faulty[index]})
        fail($sformatf("BIST_RESULT of macro %0d reads %b, expected %b", index, result, {1'b1, faulty[index]}));
    end
  endtask

  // resets
  task automatic core_reset_assert();
    rst_n = 0;
    board.core_reset();
    control_value = 0;
    bist_done_seen = 0;
    bist_failed_seen = 0;
    ready_free = 0;
    exp_stalled = 0;
    for (int p = 0; p < 4; p++)
      rsp_hold[p] = 0;
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    check_ready_rise = 1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(rst_n && req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3] && !check_ready_rise)) begin
      cycles(1);
      waited++;
      if (waited > 25000) begin
        fail("ports never became ready");
        return;
      end
    end
  endtask

  task automatic core_reset(real length_ns = 80.0);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic ring_reset(real length_ns = 80.0);
    ring_rst_n = 0;
    ring_flush();
    #(length_ns);
    ring_rst_n = 1;
  endtask

  task automatic tap_hard_reset(real length_ns = 100.0);
    trst_n = 0;
    #(length_ns);
    trst_n = 1;
  endtask

  task automatic power_up();
    tms = 1;
    #40;
    trst_n = 1;
    #37;
    ring_rst_n = 1;
    #51;
    core_reset_release();
    tap_reset();
    wait_ready();
    outputs_checked = 1;
    ready_free = 1;
  endtask

  // throughput figures
  task automatic measure(int warm, int length);
    for (int q = 0; q < 4; q++)
      board.window_count[q] = 0;
    cycles(warm);
    board.window_start = cycle + 1;
    board.window_end = cycle + 1 + length;
    cycles(length + 1);
  endtask

  `include "xcm_tb_tests.svh"
  `include "xcm_tb_review.svh"
  `include "xcm_tb_more.svh"

  // watchdog
  initial begin
    automatic longint limit_us = 1000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    finish_run();
  end

  initial begin
    automatic longint seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("exchanges=%d", model.part[0].exchanges))
      for (int q = 1; q < 4; q++)
        model.part[q].exchanges = model.part[0].exchanges;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    power_up();
    run_test();
    run_review();
    run_more();
    finish_run();
  end

endmodule
