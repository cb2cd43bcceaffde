// stand-in for the partition in the unit bench; the bench sets its knobs by hierarchical reference
module xcm_part #(
  parameter EXCHANGES = 512
) (
  input               clk,
  input               rst_n,
  input               test_mode,
  input               scan_en,
  input        [5:0]  scan_in,
  output       [5:0]  scan_out,
  input               req_valid,
  output logic        req_ready,
  input        [63:0] req_data,
  input        [1:0]  req_port,
  output logic        rsp_valid,
  input               rsp_ready,
  output logic [31:0] rsp_data,
  output logic [1:0]  rsp_port,
  input        [31:0] now,
  output logic        root_valid,
  output logic        root_due,
  output logic [31:0] root_deadline,
  input               pop_valid,
  output logic        pop_ready,
  output logic        evt_valid,
  output logic        evt_live,
  output logic [29:0] evt_data,
  input               bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [6:0]  bist_fail,
  output logic        part_ready,
  output logic [9:0]  open_count,
  output logic [8:0]  heap_count,
  output logic [4:0]  stash_count,
  output logic        err_parity,
  output logic        err_walk,
  input        [1:0]  err_clear
);

  // knobs
  int         latency      = 5;
  int         clear_cycles = 40;
  int         bist_cycles  = 300;
  int         pop_latency  = 4;
  int         pop_gap      = 4;
  bit         pop_stall    = 0;
  bit         ready_stall  = 0;
  logic [6:0] fail_pattern = 7'd0;
  logic [9:0] open_value   = 10'd0;
  logic [4:0] stash_value  = 5'd0;

  // what the bench reads back
  int accepted_ports[$];
  int accepted_count = 0;
  int bist_runs      = 0;
  int pops_taken     = 0;

  typedef struct {
    logic [31:0] word;
    logic [1:0]  port;
    longint      ready_at;
  } response_t;

  typedef struct {
    logic [31:0] deadline;
    logic [8:0]  handle;
    logic [4:0]  generation;
    bit          live;
  } node_t;

  typedef struct {
    node_t  node;
    longint at;
  } event_t;

  response_t responses[$];
  node_t     nodes[$];
  event_t    events[$];
  longint    cycle;
  bit        phase;
  int        clearing;
  int        bist_left;
  bit        draining;
  longint    last_pop;
  node_t     shown;
  bit        shown_valid;
  int        unsettled;

  assign scan_out = scan_in;

  function automatic logic [31:0] answer(logic [63:0] request);
    logic [2:0] status;
    status = request[56:54] == 3'd7 ? 3'd1 : request[56:54];
    if (status == 3'd0 || status == 3'd2)
      return {status, request[61:54], 2'b00, request[8:0], request[13:9], 5'd0};
    return {status, request[61:54], 21'd0};
  endfunction

  function automatic bit earlier(logic [31:0] a, logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return d[31];
  endfunction

  function automatic int root_index();
    int best;
    best = -1;
    foreach (nodes[i])
      if (best < 0 || earlier(nodes[i].deadline, nodes[best].deadline))
        best = i;
    return best;
  endfunction

  task automatic add_node(logic [31:0] deadline, logic [8:0] handle, logic [4:0] generation, bit live);
    node_t n;
    n.deadline   = deadline;
    n.handle     = handle;
    n.generation = generation;
    n.live       = live;
    nodes.push_back(n);
  endtask

  task automatic clear_nodes();
    nodes.delete();
  endtask

  bit inject_parity = 0;
  bit inject_walk    = 0;

  wire request_taken  = req_valid & req_ready;
  wire response_taken = rsp_valid & rsp_ready;
  wire pop_taken      = pop_valid & pop_ready;

  // every output is registered, computed from the state after the edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      responses.delete();
      nodes.delete();
      events.delete();
      cycle         <= 0;
      phase         <= 1'b0;
      clearing      <= clear_cycles;
      bist_left     <= 0;
      draining      <= 1'b0;
      bist_busy     <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 7'd0;
      part_ready    <= 1'b0;
      err_parity    <= 1'b0;
      err_walk      <= 1'b0;
      evt_valid     <= 1'b0;
      evt_live      <= 1'b0;
      evt_data      <= 30'd0;
      last_pop      <= -100;
      shown_valid   = 0;
      unsettled     = 0;
      req_ready     <= 1'b0;
      rsp_valid     <= 1'b0;
      rsp_data      <= 32'd0;
      rsp_port      <= 2'd0;
      root_valid    <= 1'b0;
      root_due      <= 1'b0;
      root_deadline <= 32'd0;
      pop_ready     <= 1'b0;
      heap_count    <= 9'd0;
      open_count    <= 10'd0;
      stash_count   <= 5'd0;
    end else begin
      longint next_cycle;
      bit     next_phase;
      bit     next_ready;
      bit     next_draining;
      int     next_left;
      int     next_clearing;
      int     i;
      next_cycle    = cycle + 1;
      next_phase    = ~phase;
      next_draining = draining;
      next_left     = bist_left;
      next_clearing = clearing;
      next_ready    = part_ready;

      if (request_taken) begin
        response_t r;
        r.word     = answer(req_data);
        r.port     = req_port;
        r.ready_at = cycle + 1 + latency;
        responses.push_back(r);
        accepted_ports.push_back(req_port);
        accepted_count++;
      end
      if (response_taken)
        void'(responses.pop_front());

      // pops and their events
      evt_valid <= 1'b0;
      if (pop_taken) begin
        event_t e;
        i = root_index();
        assert (i >= 0) else $error("model: pop of an empty heap");
        e.node = nodes[i];
        e.at   = cycle + pop_latency;
        events.push_back(e);
        nodes.delete(i);
        last_pop <= cycle;
        pops_taken++;
      end
      if (events.size() > 0 && events[0].at <= cycle) begin
        evt_valid <= 1'b1;
        evt_live  <= events[0].node.live;
        evt_data  <= {events[0].node.handle, events[0].node.generation, events[0].node.deadline[15:0]};
        void'(events.pop_front());
      end

      // memory clear after reset and after bist
      if (clearing > 0) begin
        next_clearing = clearing - 1;
        if (clearing == 1)
          next_ready = 1'b1;
      end

      // bist: drain, run, clear
      if (bist_start) begin
        assert (!draining && bist_left == 0) else $error("model: bist_start during a run");
        next_draining = 1'b1;
        next_ready    = 1'b0;
        bist_runs++;
      end
      if (draining && responses.size() == 0 && events.size() == 0 && !request_taken) begin
        next_draining = 1'b0;
        bist_busy    <= 1'b1;
        bist_done    <= 1'b0;
        next_left     = bist_cycles;
        nodes.delete();
      end
      if (bist_left > 0) begin
        next_left = bist_left - 1;
        if (bist_left == 1) begin
          bist_busy    <= 1'b0;
          bist_done    <= 1'b1;
          bist_fail    <= fail_pattern;
          next_clearing = clear_cycles;
        end
      end

      if (inject_parity)
        err_parity <= 1'b1;
      if (inject_walk)
        err_walk <= 1'b1;
      inject_parity = 0;
      inject_walk   = 0;
      if (err_clear[0])
        err_parity <= 1'b0;
      if (err_clear[1])
        err_walk <= 1'b0;

      cycle      <= next_cycle;
      phase      <= next_phase;
      draining   <= next_draining;
      bist_left  <= next_left;
      clearing   <= next_clearing;
      part_ready <= next_ready;

      req_ready <= next_ready && !next_draining && next_left == 0 && !next_phase && !ready_stall;
      rsp_valid <= responses.size() > 0 && responses[0].ready_at <= next_cycle;
      rsp_data  <= responses.size() > 0 ? responses[0].word : 32'd0;
      rsp_port  <= responses.size() > 0 ? responses[0].port : 2'd0;
      // as the partition, no pop offered in the first slot after the root changes
      i = root_index();
      if ((i >= 0) != shown_valid || i >= 0 && (nodes[i].deadline != shown.deadline ||
          nodes[i].handle != shown.handle || nodes[i].generation != shown.generation))
        unsettled = 2;
      else if (unsettled > 0)
        unsettled--;
      shown_valid = i >= 0;
      if (i >= 0)
        shown = nodes[i];
      root_valid    <= i >= 0;
      root_deadline <= i >= 0 ? nodes[i].deadline : 32'd0;
      root_due      <= i >= 0 && !earlier(now, nodes[i].deadline);
      pop_ready     <= i >= 0 && !earlier(now, nodes[i].deadline) && !pop_stall && unsettled == 0 &&
                       next_cycle - (pop_taken ? cycle : last_pop) >= pop_gap &&
                       events.size() == 0 && !next_draining && next_left == 0;
      heap_count    <= 9'(nodes.size());
      open_count    <= open_value;
      stash_count   <= stash_value;
    end
  end

endmodule
