`timescale 1ns/1ps

module tb_timer_heap;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        slot_end = 1'b0;
  logic        op_valid = 1'b0;
  logic        op_pop = 1'b0;
  logic [29:0] op_node = 30'd0;
  logic        root_valid;
  logic [29:0] root_node;
  logic [8:0]  node_count;
  logic        full;
  logic        pop_allowed;
  logic        bist_en = 1'b0;
  logic [1:0]  bist_men = 2'b00;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = 9'd0;
  logic [63:0] bist_din = 64'd0;
  logic [63:0] bist_dout_l7;
  logic [63:0] bist_dout_l8;

  always #4 clk = ~clk;

  // slot phase, as the partition's phase flop makes it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_end <= 1'b0;
    else
      slot_end <= ~slot_end;
  end

  timer_heap dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear        (clear),
    .slot_end     (slot_end),
    .op_valid     (op_valid),
    .op_pop       (op_pop),
    .op_node      (op_node),
    .root_valid   (root_valid),
    .root_node    (root_node),
    .node_count   (node_count),
    .full         (full),
    .pop_allowed  (pop_allowed),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_dout_l7 (bist_dout_l7),
    .bist_dout_l8 (bist_dout_l8)
  );

  // reference heap: a list kept in deadline order, equal deadlines in arrival order
  logic [29:0] expected [$];
  bit          id_used [16384];
  logic [13:0] next_id = 14'd0;
  logic [15:0] floor_deadline = 16'd0;
  bit          last_issued = 1'b0;
  int          errors = 0;
  int          checks = 0;
  int          pops = 0;
  int          inserts = 0;
  int          passed = 0;
  int          failed = 0;

  function automatic bit earlier(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction

  function automatic logic [15:0] deadline_of(logic [29:0] node);
    return node[29:14];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("%0t: error: %s", $time, message);
  endtask

  function automatic logic [13:0] take_id();
    while (id_used[next_id])
      next_id++;
    id_used[next_id] = 1'b1;
    return next_id;
  endfunction

  task automatic model_insert(logic [29:0] node);
    int i;
    i = 0;
    while (i < expected.size() && !earlier(deadline_of(node), deadline_of(expected[i])))
      i++;
    expected.insert(i, node);
  endtask

  task automatic model_pop(logic [29:0] node);
    int i;
    i = 0;
    while (i < expected.size() && expected[i] != node)
      i++;
    if (i == expected.size()) begin
      fail($sformatf("popped node %h is not in the heap", node));
      return;
    end
    if (deadline_of(expected[i]) != deadline_of(expected[0]))
      fail($sformatf("popped node %h is later than %h", node, expected[0]));
    expected.delete(i);
    id_used[node[13:0]] = 1'b0;
    floor_deadline = deadline_of(node);
  endtask

  // outputs in the cycle before an issue edge
  task automatic check_outputs();
    int size;
    bit found;
    size = expected.size();
    checks++;
    if (node_count !== size[8:0])
      fail($sformatf("node_count %0d, expected %0d", node_count, size));
    if (root_valid !== (size != 0))
      fail($sformatf("root_valid %b with %0d nodes", root_valid, size));
    if (full !== (size == 511))
      fail($sformatf("full %b with %0d nodes", full, size));
    if (pop_allowed !== (size != 0 && !last_issued))
      fail($sformatf("pop_allowed %b with %0d nodes, op before %b", pop_allowed, size, last_issued));
    if (size != 0) begin
      found = 1'b0;
      foreach (expected[i])
        if (expected[i] == root_node)
          found = 1'b1;
      if (!found)
        fail($sformatf("root %h is not in the heap", root_node));
      else if (deadline_of(root_node) != deadline_of(expected[0]))
        fail($sformatf("root %h, earliest deadline %h", root_node, deadline_of(expected[0])));
    end
  endtask

  // one slot: kind 0 idle, 1 insert, 2 pop
  task automatic slot(int kind, logic [15:0] deadline);
    @(negedge clk);
    while (!slot_end) begin
      op_valid = 1'b0;
      op_pop   = $urandom;
      op_node  = $urandom;
      @(negedge clk);
    end
    check_outputs();
    op_valid = 1'b0;
    op_pop   = $urandom;
    op_node  = $urandom;
    if (kind == 1) begin
      if (expected.size() == 511)
        fail("bench: insert into a full heap");
      op_valid = 1'b1;
      op_pop   = 1'b0;
      op_node  = {deadline, take_id()};
      model_insert(op_node);
      inserts++;
    end else if (kind == 2) begin
      if (expected.size() == 0 || last_issued)
        fail("bench: pop not allowed");
      op_valid = 1'b1;
      op_pop   = 1'b1;
      model_pop(root_node);
      pops++;
    end
    last_issued = (kind != 0);
  endtask

  function automatic bit can_pop();
    return expected.size() != 0 && !last_issued;
  endfunction

  function automatic bit can_insert();
    return expected.size() < 511;
  endfunction

  // a deadline no more than span after the earliest node
  function automatic logic [15:0] new_deadline(int span);
    logic [15:0] base;
    base = expected.size() != 0 ? deadline_of(expected[0]) : floor_deadline;
    return base + 16'($urandom_range(span, 0));
  endfunction

  task automatic idle(int count);
    repeat (count)
      slot(0, 16'd0);
  endtask

  // pops, as fast as allowed, until the heap is empty
  task automatic drain();
    while (expected.size() != 0) begin
      if (can_pop())
        slot(2, 16'd0);
      else
        slot(0, 16'd0);
    end
    idle(12);
  endtask

  task automatic random_run(int slots, int insert_weight, int pop_weight, int span);
    int pick;
    repeat (slots) begin
      pick = $urandom_range(insert_weight + pop_weight + 10, 1);
      if (pick <= insert_weight && can_insert())
        slot(1, new_deadline(span));
      else if (pick > insert_weight && pick <= insert_weight + pop_weight && can_pop())
        slot(2, 16'd0);
      else
        slot(0, 16'd0);
    end
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    op_valid = 1'b0;
    clear    = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    expected.delete();
    foreach (id_used[i])
      id_used[i] = 1'b0;
    last_issued = 1'b0;
  endtask

  task automatic finish_test(string name, int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("test %s: passed", name);
    end else begin
      failed++;
      $display("test %s: FAILED", name);
    end
  endtask

  // bist port: write a word into both memories and read it back
  task automatic bist_word(logic [8:0] address, logic [63:0] data);
    @(negedge clk);
    bist_men  = 2'b11;
    bist_wen  = 1'b1;
    bist_ren  = 1'b0;
    bist_addr = address;
    bist_din  = data;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk);
    bist_men = 2'b00;
    bist_ren = 1'b0;
    @(negedge clk);
    if (bist_dout_l7 !== data)
      fail($sformatf("bist read of level 7 word %0d: %h", address[5:0], bist_dout_l7));
    if (bist_dout_l8 !== data)
      fail($sformatf("bist read of level 8 word %0d: %h", address[7:0], bist_dout_l8));
  endtask

  initial begin
    int errors_at_start;
    int count;
    int refused;
    logic [15:0] same;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // empty after reset
    errors_at_start = errors;
    idle(20);
    finish_test("reset", errors_at_start);

    // nine equal deadlines fill the left path from the root to level 8
    errors_at_start = errors;
    same = new_deadline(1000);
    repeat (9)
      slot(1, same);
    idle(10);
    repeat (4)
      slot(1, same + 16'd1);
    repeat (3)
      slot(1, same - 16'd1);
    repeat (9)
      slot(1, same);
    drain();
    repeat (9)
      slot(1, new_deadline(3));
    random_run(400, 30, 30, 2);
    drain();
    finish_test("equal_deadlines", errors_at_start);

    // fill to 511 with pops between, refuse inserts when full, then drain
    errors_at_start = errors;
    count = 0;
    while (expected.size() < 511) begin
      count++;
      if (count % 9 == 0 && can_pop())
        slot(2, 16'd0);
      else
        slot(1, new_deadline(20000));
    end
    refused = 0;
    repeat (30) begin
      if (can_insert()) begin
        slot(1, new_deadline(20000));
      end else begin
        refused++;
        slot(0, 16'd0);
      end
    end
    if (refused != 30)
      fail($sformatf("heap left full for %0d of 30 slots", refused));
    repeat (200) begin
      if (can_pop())
        slot(2, 16'd0);
      else if (can_insert())
        slot(1, new_deadline(32767));
      else
        slot(0, 16'd0);
    end
    random_run(2000, 40, 40, 32767);
    drain();
    finish_test("fill_and_drain", errors_at_start);

    // random operations at several mixes and deadline spreads
    errors_at_start = errors;
    repeat (10) begin
      random_run(1500, 60, 25, 32767);
      random_run(1500, 25, 60, 32767);
      random_run(1000, 50, 50, $urandom_range(40, 0));
      random_run(1000, 70, 30, 16383);
      random_run(500, 100, 100, 5);
    end
    drain();
    finish_test("random", errors_at_start);

    // clear of a full heap, then reuse
    errors_at_start = errors;
    random_run(3000, 80, 10, 32767);
    while (can_insert())
      slot(1, new_deadline(32767));
    idle(12);
    pulse_clear();
    idle(3);
    random_run(3000, 50, 45, 32767);
    finish_test("clear", errors_at_start);

    // clear while operations are still in the pipeline
    errors_at_start = errors;
    repeat (20) begin
      random_run($urandom_range(30, 1), 70, 30, 32767);
      repeat ($urandom_range(12, 0)) begin
        @(negedge clk);
        op_valid = 1'b0;
      end
      pulse_clear();
      random_run(600, 50, 45, 32767);
    end
    finish_test("clear_in_flight", errors_at_start);

    // memory bist, then clear as after a bist run
    errors_at_start = errors;
    random_run(2000, 60, 30, 32767);
    idle(12);
    @(negedge clk);
    bist_en = 1'b1;
    repeat (2) @(negedge clk);
    for (int a = 0; a < 64; a++)
      bist_word(9'(a), {$urandom, $urandom});
    repeat (2) @(negedge clk);
    bist_en = 1'b0;
    repeat (2) @(negedge clk);
    pulse_clear();
    idle(3);
    random_run(4000, 55, 40, 32767);
    drain();
    finish_test("bist", errors_at_start);

    $display("%0d checks, %0d inserts, %0d pops, %0d errors", checks, inserts, pops, errors);
    $display("timer_heap: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "timer_heap unit bench failed");
    $finish;
  end

endmodule
