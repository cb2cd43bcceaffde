`timescale 1ns/1ps

module tb_xcm_part;

  localparam int OPEN    = 0;
  localparam int LOOKUP  = 1;
  localparam int CLOSE   = 2;
  localparam int REFRESH = 3;

  localparam int OK        = 0;
  localparam int NOT_FOUND = 1;
  localparam int EXISTS    = 2;
  localparam int FULL      = 3;
  localparam int HEAP_FULL = 4;
  localparam int GEN_LIMIT = 5;
  localparam int TOO_LATE  = 6;

  // clock and ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [63:0] req_data = '0;
  logic [1:0]  req_port = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [31:0] rsp_data;
  logic [1:0]  rsp_port;
  logic [31:0] now = '0;
  logic        root_valid;
  logic        root_due;
  logic [31:0] root_deadline;
  logic        pop_valid = 1'b0;
  logic        pop_ready;
  logic        evt_valid;
  logic        evt_live;
  logic [29:0] evt_data;
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic [6:0]  bist_fail;
  logic        part_ready;
  logic [9:0]  open_count;
  logic [8:0]  heap_count;
  logic [4:0]  stash_count;
  logic        err_parity;
  logic        err_walk;
  logic [1:0]  err_clear = '0;
  logic [5:0]  scan_out;

  always #4 clk = ~clk;

  xcm_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .req_port      (req_port),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_port      (rsp_port),
    .now           (now),
    .root_valid    (root_valid),
    .root_due      (root_due),
    .root_deadline (root_deadline),
    .pop_valid     (pop_valid),
    .pop_ready     (pop_ready),
    .evt_valid     (evt_valid),
    .evt_live      (evt_live),
    .evt_data      (evt_data),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .part_ready    (part_ready),
    .open_count    (open_count),
    .heap_count    (heap_count),
    .stash_count   (stash_count),
    .err_parity    (err_parity),
    .err_walk      (err_walk),
    .err_clear     (err_clear)
  );

  int handles = dut.EXCHANGES;
  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20)
      $fatal(1, "too many errors");
  endfunction

  function automatic void expect_true(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  // bucket hash, written from the interface tables
  localparam logic [39:0] WAY0 [8] = '{40'h37847ae8af, 40'h857a3806d6, 40'h268ba901b9, 40'h62a49567d3,
                                       40'hd818758a1d, 40'h2aa9a50186, 40'hd2571a0b95, 40'h9bfd7c52ab};
  localparam logic [39:0] WAY1 [8] = '{40'h29c6074968, 40'h7aa87c27f0, 40'hb23b1c7ee9, 40'hd717e329cd,
                                       40'h6d0bab2507, 40'h19cd5ce40e, 40'h9d3aea0377, 40'hee2ce5ec62};

  function automatic logic [7:0] bucket(input logic [39:0] key, input int way);
    logic [7:0] b;
    for (int i = 0; i < 8; i++)
      b[i] = ^(key & (way == 0 ? WAY0[i] : WAY1[i]));
    return b;
  endfunction

  function automatic logic [39:0] random_key();
    return {$urandom(), $urandom()} & 40'hff_ffff_ffff;
  endfunction

  // reference model: one operation at a time
  typedef struct packed {
    logic [8:0] handle;
    logic [4:0] generation;
  } binding_t;

  typedef struct packed {
    logic [15:0] deadline;
    logic [8:0]  handle;
    logic [4:0]  generation;
  } node_t;

  typedef struct {
    int          op;
    logic [7:0]  tag;
    logic [13:0] timeout;
    logic [39:0] key;
    logic [1:0]  port;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  port;
  } response_t;

  binding_t    bound_keys [logic [39:0]];
  bit          m_open  [512];
  logic [4:0]  m_gen   [512];
  logic [4:0]  m_count [512];
  bit          m_used  [512];
  node_t       m_heap [$];
  logic [31:0] m_time [logic [13:0]];
  logic [31:0] now_q = '0;
  int          lost_keys = 0;
  int          table_full_count = 0;
  int          status_seen [7];

  request_t    send_queue [$];
  request_t    accepted [$];
  response_t   expected_responses [$];
  response_t   seen_responses [$];
  logic [30:0] expected_events [$];
  logic [30:0] seen_events [$];
  logic [7:0]  next_tag = 0;

  function automatic void model_reset();
    bound_keys.delete();
    for (int h = 0; h < 512; h++) begin
      m_open[h]  = 0;
      m_gen[h]   = 0;
      m_count[h] = 0;
      m_used[h]  = 0;
    end
    m_heap.delete();
    m_time.delete();
    lost_keys = 0;
  endfunction

  function automatic bit earlier(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return d[15];
  endfunction

  // the earliest node; between equal deadlines the partition's own root
  function automatic int model_root(input node_t hint);
    int best;
    best = -1;
    for (int k = 0; k < m_heap.size(); k++)
      if (best < 0 || earlier(m_heap[k].deadline, m_heap[best].deadline))
        best = k;
    if (best >= 0)
      for (int k = 0; k < m_heap.size(); k++)
        if (m_heap[k] == hint && m_heap[k].deadline == m_heap[best].deadline)
          best = k;
    return best;
  endfunction

  function automatic int lowest_free();
    for (int h = 0; h < handles; h++)
      if (!m_used[h])
        return h;
    return -1;
  endfunction

  function automatic void check_generation(int h);
    foreach (m_heap[k])
      if (m_heap[k].handle == h && m_heap[k].generation == m_gen[h])
        fail($sformatf("generation %0d of handle %0d came round to a node in the heap", m_gen[h], h));
  endfunction

  function automatic logic [31:0] answer(int status, logic [7:0] tag, logic [8:0] h, logic [4:0] g);
    return {status[2:0], tag, 2'b00, h, g, 5'b00000};
  endfunction

  bit due_effect;
  bit overdue_effect;
  logic [31:0] root_time;

  // 32-bit time of a node in the heap
  function automatic logic [31:0] node_time(input node_t n);
    return m_time[{n.handle, n.generation}];
  endfunction

  // due and overdue of the root by its 32-bit time, evaluated on every issue edge as the partition does
  function automatic void model_flags(input node_t hint);
    int r;
    logic [31:0] since;
    r = model_root(hint);
    if (r < 0) begin
      due_effect = 0;
      overdue_effect = 0;
      return;
    end
    root_time = node_time(m_heap[r]);
    since = now_q - root_time;
    due_effect = !since[31];
    overdue_effect = due_effect && since >= 32'd32768;
  endfunction

  function automatic bit too_late(logic [31:0] deadline, input node_t hint);
    int r;
    logic [31:0] beyond;
    r = model_root(hint);
    if (r < 0)
      return 0;
    beyond = deadline - root_time;
    return overdue_effect || (due_effect && !beyond[31] && beyond >= 32'd32768);
  endfunction

  function automatic void insert_node(int h, logic [31:0] deadline);
    node_t n;
    n.deadline = deadline[15:0];
    n.handle = h;
    n.generation = m_gen[h];
    m_count[h]++;
    expect_true(m_count[h] <= 9, "a handle holds more than nine nodes");
    m_heap.push_back(n);
    m_time[{n.handle, n.generation}] = deadline;
  endfunction

  function automatic void execute_request(request_t r, int dut_status, bit dut_table_full, input node_t hint);
    int status;
    int h;
    logic [4:0] g;
    logic [31:0] deadline;
    bit timed;
    status = OK;
    h = 0;
    g = 0;
    timed = (r.timeout != 0);
    deadline = now_q + r.timeout;
    case (r.op)
      OPEN: begin
        if (bound_keys.exists(r.key)) begin
          status = EXISTS;
          h = bound_keys[r.key].handle;
          g = bound_keys[r.key].generation;
        end else if (lowest_free() < 0) begin
          status = FULL;
        end else if (dut_status == FULL && dut_table_full) begin
          status = FULL;
          table_full_count++;
        end else if (timed && m_heap.size() == 511) begin
          status = HEAP_FULL;
        end else if (timed && too_late(deadline, hint)) begin
          status = TOO_LATE;
        end else begin
          h = lowest_free();
          m_used[h] = 1;
          m_open[h] = 1;
          m_gen[h]++;
          g = m_gen[h];
          check_generation(h);
          if (timed)
            insert_node(h, deadline);
          bound_keys[r.key] = '{handle: h, generation: g};
        end
      end
      LOOKUP: begin
        if (bound_keys.exists(r.key)) begin
          h = bound_keys[r.key].handle;
          g = bound_keys[r.key].generation;
        end else begin
          status = NOT_FOUND;
        end
      end
      CLOSE: begin
        if (!bound_keys.exists(r.key)) begin
          status = NOT_FOUND;
        end else begin
          h = bound_keys[r.key].handle;
          g = bound_keys[r.key].generation;
          bound_keys.delete(r.key);
          m_open[h] = 0;
          m_gen[h]++;
          check_generation(h);
          if (m_count[h] == 0)
            m_used[h] = 0;
        end
      end
      default: begin
        if (!bound_keys.exists(r.key)) begin
          status = NOT_FOUND;
        end else begin
          h = bound_keys[r.key].handle;
          if (has_node(h, m_gen[h] - 5'd8)) begin
            status = GEN_LIMIT;
            h = 0;
          end else if (timed && m_heap.size() == 511) begin
            status = HEAP_FULL;
            h = 0;
          end else if (timed && too_late(deadline, hint)) begin
            status = TOO_LATE;
            h = 0;
          end else begin
            m_gen[h]++;
            g = m_gen[h];
            check_generation(h);
            if (timed)
              insert_node(h, deadline);
            bound_keys[r.key] = '{handle: h, generation: g};
          end
        end
      end
    endcase
    status_seen[status]++;
    expected_responses.push_back('{data: answer(status, r.tag, status <= EXISTS ? h : 0, status <= EXISTS ? g : 0),
                                   port: r.port});
  endfunction

  function automatic bit has_node(int h, logic [4:0] g);
    foreach (m_heap[k])
      if (m_heap[k].handle == h && m_heap[k].generation == g)
        return 1;
    return 0;
  endfunction

  // a pop asked by the merge (probe low) gives an event; a root check pops only a stale root, silently
  function automatic void execute_pop(node_t popped, bit probe, bit taken);
    int k;
    int r;
    bit live;
    r = model_root(popped);
    k = -1;
    foreach (m_heap[i])
      if (m_heap[i] == popped)
        k = i;
    if (k < 0) begin
      fail($sformatf("popped node %h is not in the heap", popped));
      return;
    end
    live = m_open[popped.handle] && m_gen[popped.handle] == popped.generation;
    expect_true(m_heap[k].deadline == m_heap[r].deadline, "popped node is not the earliest");
    if (probe) begin
      expect_true(taken == !live, "root check popped a live root or kept a stale one");
      if (!taken)
        return;
    end else
      expect_true(due_effect, "popped a root that is not due");
    m_heap.delete(k);
    m_time.delete({popped.handle, popped.generation});
    m_count[popped.handle]--;
    if (!m_open[popped.handle] && m_count[popped.handle] == 0)
      m_used[popped.handle] = 0;
    if (!probe)
      expected_events.push_back({live, popped.handle, popped.generation, popped.deadline});
  endfunction

  // the model runs each operation at the partition's decision edge, in issue order
  always @(posedge clk) begin
    if (rst_n && dut.u_ctrl.slot_end && dut.u_ctrl.mode != 0) begin
      node_t hint;
      hint = dut.u_ctrl.heap_root_node;
      model_flags(hint);
      if (dut.u_ctrl.b_kind == 3'd3 || dut.u_ctrl.b_kind == 3'd1) begin
        execute_pop(dut.u_ctrl.root_q, dut.u_ctrl.b_kind == 3'd1, dut.u_ctrl.pop);
      end else if (dut.u_ctrl.b_kind[2]) begin
        if (accepted.size() == 0) begin
          fail("operation executed that was never accepted");
        end else begin
          request_t r;
          r = accepted.pop_front();
          expect_true(dut.u_ctrl.b_kind[1:0] == r.op[1:0], "operation executed out of order");
          execute_request(r, dut.u_ctrl.status,
                          !dut.u_ctrl.f_free_slot_valid && !dut.u_ctrl.f_stash_free_valid, hint);
        end
      end
    end
    if (dut.u_ctrl.slot_end)
      now_q <= now;
  end

  // request, response, pop and event sides
  int request_gap = 0;
  int response_stall = 0;
  int gap_left = 0;

  int accept_count = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      accept_count++;
      accepted.push_back(send_queue.pop_front());
      req_valid <= 1'b0;
      gap_left = (request_gap > 0) ? $urandom_range(request_gap, 0) : 0;
    end
    if (!(req_valid && !req_ready)) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (send_queue.size() > 0) begin
        req_valid <= 1'b1;
        req_data  <= {send_queue[0].op[1:0], send_queue[0].tag, send_queue[0].timeout, send_queue[0].key};
        req_port  <= send_queue[0].port;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && rsp_valid && rsp_ready)
      seen_responses.push_back('{data: rsp_data, port: rsp_port});
    rsp_ready <= (response_stall == 0) || ($urandom_range(99, 0) >= response_stall);
  end

  always @(posedge clk) begin
    if (rst_n && evt_valid)
      seen_events.push_back({evt_live, evt_data});
  end

  always @(negedge clk) begin
    while (expected_responses.size() > 0 && seen_responses.size() > 0) begin
      response_t e;
      response_t s;
      e = expected_responses.pop_front();
      s = seen_responses.pop_front();
      checks++;
      if (e.data !== s.data || e.port !== s.port)
        fail($sformatf("response %h port %0d, expected %h port %0d", s.data, s.port, e.data, e.port));
    end
    while (expected_events.size() > 0 && seen_events.size() > 0) begin
      logic [30:0] e;
      logic [30:0] s;
      e = expected_events.pop_front();
      s = seen_events.pop_front();
      checks++;
      if (e !== s)
        fail($sformatf("event %h, expected %h", s, e));
    end
    if (seen_responses.size() > 0 && accepted.size() == 0 && send_queue.size() == 0 && expected_responses.size() == 0)
      fail("response without a request");
  end

  // expiry merge stand-in: one pop at a time, next after its event
  bit pops_enabled = 1'b0;
  int pop_state = 0;
  int pop_count = 0;
  longint pop_accept_cycle;
  int event_delay = -1;

  always @(posedge clk) begin
    case (pop_state)
      0: begin
        if (pops_enabled && root_valid && root_due && rst_n) begin
          pop_valid <= 1'b1;
          pop_state <= 1;
        end
      end
      1: begin
        if (pop_valid && pop_ready) begin
          expect_true(root_deadline == node_time(dut.u_ctrl.root_q),
                      $sformatf("root time %0d offered for a node due at %0d", root_deadline,
                                node_time(dut.u_ctrl.root_q)));
          pop_valid <= 1'b0;
          pop_state <= 2;
          pop_accept_cycle = cycle;
        end else if (!root_due) begin
          pop_valid <= 1'b0;
          pop_state <= 0;
        end
      end
      default: begin
        if (evt_valid) begin
          pop_state <= 0;
          pop_count++;
          if (event_delay < 0)
            event_delay = int'(cycle - pop_accept_cycle);
          else
            expect_true(event_delay == int'(cycle - pop_accept_cycle), "event latency changed");
        end
      end
    endcase
  end

  // pop_ready only with a due root
  always @(posedge clk) begin
    if (rst_n && pop_ready) begin
      checks++;
      if (!root_due || !root_valid)
        fail("pop_ready without a due root");
    end
  end

  // ticks
  int tick_every = 0;
  int tick_left = 0;

  always @(posedge clk) begin
    if (tick_every > 0) begin
      if (tick_left == 0) begin
        now <= now + 32'd1;
        tick_left = tick_every - 1;
      end else begin
        tick_left--;
      end
    end
  end

  // helpers
  task automatic send(int op, logic [39:0] key, int timeout = 0);
    request_t r;
    r.op = op;
    r.tag = next_tag;
    r.timeout = timeout[13:0];
    r.key = key;
    r.port = $urandom_range(3, 0);
    next_tag++;
    send_queue.push_back(r);
  endtask

  task automatic settle(int extra = 20);
    int guard;
    guard = 0;
    while ((send_queue.size() > 0 || accepted.size() > 0 || expected_responses.size() > 0 ||
            seen_responses.size() > 0 || req_valid) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 200000)
      fail("requests did not finish");
    repeat (extra) @(posedge clk);
  endtask

  task automatic drain_pops(int limit = 100000);
    int guard;
    guard = 0;
    while ((root_valid || pop_state != 0 || expected_events.size() > 0) && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= limit)
      fail("heap did not drain");
    repeat (10) @(posedge clk);
  endtask

  task automatic check_counts(string where);
    expect_true(open_count == bound_keys.size() + lost_keys,
                $sformatf("%s: open_count %0d, model %0d", where, open_count, bound_keys.size() + lost_keys));
    expect_true(heap_count == m_heap.size(),
                $sformatf("%s: heap_count %0d, model %0d", where, heap_count, m_heap.size()));
  endtask

  // a response, checked against the model, with a status asked by the test
  task automatic expect_status(int op, logic [39:0] key, int timeout, int status, string what);
    int previous;
    previous = status_seen[status];
    send(op, key, timeout);
    settle(4);
    expect_true(status_seen[status] == previous + 1, $sformatf("%s: status %0d expected", what, status));
  endtask

  function automatic logic [39:0] key_in_buckets(logic [7:0] b0, int b1, bit avoid_b1, logic [7:0] b1_avoid);
    logic [39:0] k;
    forever begin
      k = random_key();
      if (bucket(k, 0) == b0 && (b1 < 0 || bucket(k, 1) == b1[7:0]) &&
          !(avoid_b1 && bucket(k, 1) == b1_avoid) && !bound_keys.exists(k))
        return k;
    end
  endfunction

  task automatic do_reset();
    longint start;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    start = cycle;
    while (!req_ready) @(posedge clk);
    $display("reset: req_ready %0d cycles after rst_n rose", cycle - start);
    model_reset();
    @(posedge clk);
  endtask

  task automatic run_bist(logic [6:0] expected_fail, bit inject);
    longint start;
    longint length;
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    start = cycle;
    @(posedge clk);
    expect_true(bist_busy && !req_ready && !part_ready, "bist: busy and not ready");
    if (inject) begin
      repeat (3000) @(posedge clk);
      dut.u_table.g_slot[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17] ^= 64'h10;
      dut.u_state.g_memory.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200] ^= 16'h4;
    end
    while (bist_busy) begin
      expect_true(!req_ready, "bist: ready while busy");
      @(posedge clk);
    end
    length = cycle - start;
    $display("bist: busy for %0d cycles, fail %b", length, bist_fail);
    expect_true(length < 20000, "bist: run too long");
    expect_true(bist_done, "bist: not done");
    expect_true(bist_fail == expected_fail, $sformatf("bist: fail %b, expected %b", bist_fail, expected_fail));
    expect_true(part_ready && req_ready, "bist: not ready after the clear");
    expect_true(open_count == 0 && heap_count == 0 && stash_count == 0 && !root_valid,
                "bist: state not cleared");
    model_reset();
  endtask

  // tests
  logic [39:0] pool [$];

  task automatic test_basic();
    logic [39:0] k;
    logic [39:0] same;
    k = random_key();
    expect_status(LOOKUP, k, 0, NOT_FOUND, "lookup previous open");
    expect_status(OPEN, k, 0, OK, "first open");
    expect_true(seen_responses.size() == 0, "queue empty");
    expect_status(OPEN, k, 0, EXISTS, "second open");
    expect_status(REFRESH, k, 100, OK, "refresh");
    expect_status(LOOKUP, k, 0, OK, "lookup");
    expect_status(CLOSE, k, 0, OK, "close");
    expect_status(CLOSE, k, 0, NOT_FOUND, "second close");
    check_counts("basic");

    // back to back on one key, and on keys that share a bucket
    for (int round = 0; round < 20; round++) begin
      k = random_key();
      same = key_in_buckets(bucket(k, 0), -1, 0, 0);
      send(OPEN, k, $urandom_range(1, 0) * 50);
      send(LOOKUP, k);
      send(OPEN, same);
      send(REFRESH, k, 10);
      send(CLOSE, k);
      send(LOOKUP, same);
      send(LOOKUP, k);
      send(OPEN, k);
      send(CLOSE, same);
      send(REFRESH, k);
      send(OPEN, same, 20);
      send(CLOSE, k);
      send(CLOSE, same);
    end
    settle();
    check_counts("back to back");
  endtask

  task automatic test_random(int operations);
    for (int i = 0; i < operations; i++) begin
      int choice;
      logic [39:0] k;
      k = pool[$urandom_range(pool.size() - 1, 0)];
      choice = $urandom_range(99, 0);
      if (choice < 35)
        send(OPEN, k, ($urandom_range(2, 0) == 0) ? 0 : $urandom_range(400, 1));
      else if (choice < 60)
        send(LOOKUP, k);
      else if (choice < 80)
        send(CLOSE, k);
      else
        send(REFRESH, k, ($urandom_range(2, 0) == 0) ? 0 : $urandom_range(400, 1));
      if (send_queue.size() > 8)
        @(posedge clk);
    end
    settle();
  endtask

  task automatic test_walker();
    logic [7:0]  x;
    logic [7:0]  y;
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] c;
    logic [39:0] d;
    logic [39:0] k;
    logic [39:0] many [$];

    // one stashed key that a walk of two moves places
    x = $urandom();
    y = $urandom();
    a = key_in_buckets(x, -1, 1, y);
    b = key_in_buckets(x, -1, 1, y);
    c = key_in_buckets(x, y, 0, 0);
    d = key_in_buckets(x, y, 0, 0);
    k = key_in_buckets(x, y, 0, 0);
    send(OPEN, a);
    send(OPEN, b);
    send(OPEN, c);
    send(OPEN, d);
    send(OPEN, k);
    send(LOOKUP, k);
    settle(100);
    expect_true(stash_count == 0, "walker: stash not emptied");
    expect_true(!err_walk, "walker: walk limit reached");
    send(LOOKUP, a);
    send(LOOKUP, b);
    send(LOOKUP, c);
    send(LOOKUP, d);
    send(LOOKUP, k);
    send(CLOSE, a);
    send(CLOSE, b);
    send(CLOSE, c);
    send(CLOSE, d);
    send(CLOSE, k);
    settle();

    // twenty-one keys on one pair of buckets: four in the table, sixteen stashed, one refused
    x = $urandom();
    y = $urandom();
    for (int i = 0; i < 21; i++)
      many.push_back(key_in_buckets(x, y, 0, 0));
    for (int i = 0; i < 20; i++)
      send(OPEN, many[i], i % 3 == 0 ? 500 : 0);
    settle(200);
    expect_true(stash_count == 16, $sformatf("stash: %0d entries, expected 16", stash_count));
    expect_true(err_walk, "stash: walk limit not reported");
    begin
      int previous;
      previous = table_full_count;
      expect_status(OPEN, many[20], 0, FULL, "open with both buckets and the stash full");
      expect_true(table_full_count == previous + 1, "stash: FULL not from the table");
    end
    for (int i = 0; i < 20; i++)
      send(LOOKUP, many[i]);
    for (int i = 0; i < 20; i++)
      send(REFRESH, many[i], i % 2 ? 0 : 300);
    settle();
    for (int i = 0; i < 20; i += 2)
      send(CLOSE, many[i]);
    send(OPEN, many[20], 0);
    for (int i = 0; i < 21; i++)
      send(LOOKUP, many[i]);
    settle(300);
    expect_true(stash_count == 7, $sformatf("stash: %0d entries, expected 7", stash_count));
    for (int i = 1; i < 21; i += 2)
      send(CLOSE, many[i]);
    send(CLOSE, many[20]);
    settle(100);
    expect_true(stash_count == 0, "stash: not empty after the closes");
    err_clear <= 2'b10;
    @(posedge clk);
    err_clear <= 2'b00;
    @(posedge clk);
    expect_true(!err_walk, "err_walk not cleared");
    check_counts("walker");
  endtask

  task automatic test_capacity();
    logic [39:0] keys [$];
    for (int i = 0; i <= handles; i++)
      keys.push_back(random_key());
    for (int i = 0; i < handles; i++)
      send(OPEN, keys[i]);
    settle(100);
    expect_true(open_count == handles, $sformatf("capacity: %0d open", open_count));
    expect_status(OPEN, keys[handles], 0, FULL, "open with every handle taken");
    for (int i = 0; i < handles; i++)
      send(LOOKUP, keys[i]);
    for (int i = 0; i < handles; i++)
      send(CLOSE, keys[i]);
    settle();
    check_counts("capacity");
  endtask

  // 511 nodes from opens, and from refreshes where there are fewer handles; one handle stays free, and the
  // first open stays the live root, so that the refreshed nodes stay in the heap
  task automatic test_heap_full();
    logic [39:0] keys [$];
    int opened;
    opened = (handles - 1 < 511) ? handles - 1 : 511;
    for (int i = 0; i <= opened; i++)
      keys.push_back(random_key());
    for (int i = 0; i < opened; i++)
      send(OPEN, keys[i], i == 0 ? 2000 : 3000 + $urandom_range(1000, 0));
    for (int i = opened; i < 511; i++)
      send(REFRESH, keys[1 + (i - opened) % (opened - 1)], 3000 + $urandom_range(1000, 0));
    settle(20);
    expect_true(heap_count == 511, $sformatf("heap: %0d nodes", heap_count));
    expect_status(OPEN, keys[opened], 5, HEAP_FULL, "open into a full heap");
    expect_status(REFRESH, keys[3], 5, HEAP_FULL, "refresh into a full heap");
    expect_status(OPEN, keys[opened], 0, OK, "untimed open with a full heap");
    expect_status(REFRESH, keys[4], 0, OK, "untimed refresh with a full heap");
    for (int i = 0; i < opened / 2; i++)
      send(CLOSE, keys[i]);
    settle();
    now <= now + 16'd4100;
    pops_enabled = 1;
    drain_pops();
    check_counts("heap full");
    for (int i = opened / 2; i <= opened; i++)
      send(CLOSE, keys[i]);
    settle();
    check_counts("heap full, closed");
  endtask

  task automatic test_generation();
    logic [39:0] k;
    int limits;
    k = random_key();
    limits = status_seen[GEN_LIMIT];
    pops_enabled = 0;
    send(OPEN, k, 2000);
    for (int i = 0; i < 32; i++)
      send(REFRESH, k, 1990 - i * 10);
    settle();
    expect_true(status_seen[GEN_LIMIT] == limits + 24, "generation limit not reached after eight refreshes");
    // churn on one handle with nodes left in the heap
    for (int i = 0; i < 40; i++) begin
      send(CLOSE, k);
      send(OPEN, k, 100 + i);
    end
    settle();
    check_counts("generation");
    now <= now + 16'd2100;
    pops_enabled = 1;
    drain_pops();
    send(CLOSE, k);
    settle();
    check_counts("generation, drained");
  endtask

  task automatic test_deadlines();
    logic [39:0] keys [$];
    for (int i = 0; i < 40; i++)
      keys.push_back(random_key());
    pops_enabled = 0;
    send(OPEN, keys[0], 10);
    settle();
    // due root, link stalled
    now <= now + 16'd20000;
    repeat (10) @(posedge clk);
    expect_true(root_due, "root not due");
    expect_status(OPEN, keys[10], 16000, TOO_LATE, "deadline too far after the due root");
    expect_status(OPEN, keys[11], 100, OK, "deadline close to the due root");
    expect_status(REFRESH, keys[0], 16383, TOO_LATE, "refresh too far after the due root");
    // overdue
    for (int i = 0; i < 14; i++) begin
      now <= now + 16'd1000;
      repeat (4) @(posedge clk);
    end
    expect_true(root_due, "overdue root not due");
    expect_status(OPEN, keys[12], 1, TOO_LATE, "open while the root is overdue");
    expect_status(OPEN, keys[13], 0, OK, "untimed open while the root is overdue");
    // so far behind that only the overdue mark refuses a deadline that wraps past the root
    for (int i = 0; i < 21; i++) begin
      now <= now + 16'd1000;
      repeat (4) @(posedge clk);
    end
    expect_status(OPEN, keys[14], 16000, TOO_LATE, "wrapped deadline behind an overdue root");
    // the next root is due at once, 34,900 ticks after its deadline
    pops_enabled = 1;
    drain_pops(200);
    for (int i = 0; i < 15; i++)
      send(CLOSE, keys[i]);
    settle();
    // pops mixed with traffic on the same handles
    tick_every = 2;
    for (int i = 0; i < 30; i++)
      send(OPEN, keys[i], $urandom_range(30, 1));
    for (int i = 0; i < 300; i++) begin
      int j;
      j = $urandom_range(29, 0);
      send(($urandom_range(1, 0) == 0) ? REFRESH : LOOKUP, keys[j], $urandom_range(40, 0));
      if ($urandom_range(9, 0) == 0) begin
        send(CLOSE, keys[j]);
        send(OPEN, keys[j], $urandom_range(40, 1));
      end
    end
    settle();
    tick_every = 0;
    now <= now + 16'd100;
    drain_pops();
    for (int i = 0; i < 30; i++)
      send(CLOSE, keys[i]);
    settle();
    check_counts("deadlines");
  endtask

  // now passes 2^32 during a stall of 40,000 ticks
  task automatic test_wrap();
    logic [39:0] keys [$];
    for (int i = 0; i < 8; i++)
      keys.push_back(random_key());
    pops_enabled = 0;
    now <= 32'hffff_ff00;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 4; i++)
      send(OPEN, keys[i], 100 + 200 * i);
    settle();
    now <= now + 32'd40000;
    repeat (10) @(posedge clk);
    expect_true(root_due, "root not due past the wrap");
    expect_status(OPEN, keys[4], 1, TOO_LATE, "open behind an overdue root past the wrap");
    pops_enabled = 1;
    drain_pops(400);
    expect_status(OPEN, keys[5], 300, OK, "open into the emptied heap past the wrap");
    now <= now + 32'd301;
    drain_pops(400);
    for (int i = 0; i < 6; i++)
      send(CLOSE, keys[i]);
    settle();
    check_counts("wrap");
  endtask

  task automatic test_parity();
    logic [39:0] k;
    logic [7:0]  b;
    int          found;
    k = random_key();
    send(OPEN, k);
    settle();
    found = 0;
    for (int j = 0; j < 4; j++) begin
      logic [63:0] word;
      b = bucket(k, j / 2);
      case (j)
        0: word = dut.u_table.g_slot[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b];
        1: word = dut.u_table.g_slot[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b];
        2: word = dut.u_table.g_slot[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b];
        default: word = dut.u_table.g_slot[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b];
      endcase
      if (word[54] && word[39:0] == k) begin
        found++;
        word[7] = ~word[7];
        case (j)
          0: dut.u_table.g_slot[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b] = word;
          1: dut.u_table.g_slot[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b] = word;
          2: dut.u_table.g_slot[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b] = word;
          default: dut.u_table.g_slot[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[b] = word;
        endcase
      end
    end
    expect_true(found == 1, "parity: key not found in the table memories");
    // the damaged word reads as empty, and its handle stays taken
    bound_keys.delete(k);
    lost_keys++;
    expect_status(LOOKUP, k, 0, NOT_FOUND, "lookup of a damaged word");
    expect_true(err_parity, "parity error not reported");
    err_clear <= 2'b01;
    @(posedge clk);
    err_clear <= 2'b00;
    @(posedge clk);
    expect_true(!err_parity, "err_parity not cleared");
  endtask

  // latency of a lookup offered in either slot phase
  task automatic test_latency();
    logic [39:0] k;
    int latency [2];
    k = random_key();
    send(OPEN, k);
    settle();
    for (int phase = 0; phase < 2; phase++) begin
      longint start;
      repeat (phase + 3) @(posedge clk);
      send(LOOKUP, k);
      @(posedge clk);
      while (!(req_valid && req_ready)) @(posedge clk);
      start = cycle;
      @(posedge clk);
      while (!rsp_valid) @(posedge clk);
      latency[phase] = int'(cycle - start);
      settle();
    end
    $display("latency: rsp_valid %0d and %0d cycles after the accepting cycle", latency[0], latency[1]);
    expect_true(latency[0] <= 5 && latency[1] <= 5, "lookup latency above 5 cycles");
    send(CLOSE, k);
    settle();
  endtask

  // responses held back: the partition takes only what it can answer
  task automatic test_backpressure();
    int start;
    logic [39:0] k;
    k = random_key();
    response_stall = 100;
    repeat (4) @(posedge clk);
    start = accept_count;
    for (int i = 0; i < 10; i++)
      send(i == 0 ? OPEN : LOOKUP, k);
    repeat (60) @(posedge clk);
    expect_true(accept_count - start == 4, $sformatf("backpressure: %0d accepted, expected 4", accept_count - start));
    expect_true(rsp_valid, "backpressure: no response waiting");
    response_stall = 0;
    send(CLOSE, k);
    settle();
  endtask

  // sustained rate with responses always taken
  task automatic test_throughput();
    longint start;
    int count;
    logic [39:0] k;
    k = random_key();
    count = 400;
    for (int i = 0; i < count; i++)
      send(LOOKUP, k);
    start = cycle;
    settle(0);
    $display("throughput: %0d lookups in %0d cycles", count, cycle - start);
    expect_true(cycle - start < 2 * count + 20, "less than one operation every two cycles");
  endtask

  int scale = 1;

  initial begin
    $display("start, %0d handles", handles);
    do_reset();
    for (int i = 0; i < 300; i++)
      pool.push_back(random_key());

    if ($test$plusargs("long"))
      scale = 10;
    test_latency();
    test_throughput();
    test_backpressure();
    test_basic();
    check_counts("after basic");

    request_gap = 3;
    response_stall = 30;
    tick_every = 3;
    pops_enabled = 1;
    test_random(3000 * scale);
    request_gap = 0;
    response_stall = 0;
    test_random(2000 * scale);
    tick_every = 0;
    now <= now + 16'd500;
    drain_pops();
    check_counts("after random");

    // mid-traffic bist, then everything starts again from the clear
    request_gap = 1;
    tick_every = 3;
    for (int i = 0; i < 40; i++)
      send(OPEN, pool[i], 50);
    repeat (30) @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    // requests still queued go in after the run, against an emptied model
    while (!bist_busy) @(posedge clk);
    while (accepted.size() > 0 || expected_responses.size() > 0) @(posedge clk);
    while (bist_busy) @(posedge clk);
    model_reset();
    expect_true(bist_done && bist_fail == 0, "mid-traffic bist failed");
    settle();
    tick_every = 0;
    now <= now + 16'd200;
    drain_pops();
    request_gap = 0;
    pops_enabled = 0;

    run_bist(7'b0000000, 0);
    test_walker();
    run_bist(7'b0000000, 0);
    test_capacity();
    test_heap_full();
    test_generation();
    test_deadlines();
    test_wrap();
    test_parity();
    run_bist(7'b0010100, 1);
    test_basic();

    // a reset from mid-traffic, from a random state again
    for (int i = 0; i < 20; i++)
      send(OPEN, pool[i], 30);
    repeat (25) @(posedge clk);
    send_queue.delete();
    accepted.delete();
    expected_responses.delete();
    seen_responses.delete();
    expected_events.delete();
    seen_events.delete();
    req_valid = 1'b0;
    pops_enabled = 0;
    pop_state = 0;
    pop_valid = 1'b0;
    do_reset();
    test_basic();
    check_counts("after reset");

    $display("statuses: ok %0d not_found %0d exists %0d full %0d heap_full %0d gen_limit %0d too_late %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4],
             status_seen[5], status_seen[6]);
    $display("events: %0d pops, event %0d cycles after the pop was accepted", pop_count, event_delay);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "FAILED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time limit");
  end

endmodule
