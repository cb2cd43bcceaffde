  // helpers shared by the scenarios

  task automatic fill_pools(int per_pool);
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++) begin
        port_pool[p][q].delete();
        for (int i = 0; i < per_pool; i++)
          port_pool[p][q].push_back(key_in(q));
      end
  endtask

  task automatic fill_shared(int count);
    shared_pool.delete();
    for (int i = 0; i < count; i++)
      shared_pool.push_back(40'(random.next()));
  endtask

  // one request and its answer, when only one port talks to the partition
  task automatic single(int p, bit [1:0] opcode, bit [39:0] key, int timeout);
    send(p, opcode, key, timeout);
    wait_answered();
  endtask

  // the scenario reached the statuses it was written for
  task automatic expect_count(bit [2:0] status, int low, int high);
    if (board.status_count[status] < low || board.status_count[status] > high)
      fail($sformatf("%0d responses %s, the scenario gives %0d to %0d", board.status_count[status],
                     status_name(status), low, high));
  endtask

  task automatic wait_all_low(int limit, output bit seen);
    int waited = 0;
    seen = 0;
    while (waited < limit) begin
      cycles(1);
      waited++;
      if (!req_ready[0] && !req_ready[1] && !req_ready[2] && !req_ready[3]) begin
        seen = 1;
        return;
      end
    end
  endtask

  task automatic wait_all_high(int limit, output longint rise);
    int waited = 0;
    rise = -1;
    while (waited < limit) begin
      cycles(1);
      waited++;
      if (rst_n && req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3]) begin
        rise = cycle - 1;
        return;
      end
    end
  endtask

  // BIST holds every port for thousands of cycles, far longer than any queue
  task automatic wait_held(int limit, output bit seen);
    int waited = 0;
    seen = 0;
    while (waited < limit && !seen) begin
      cycles(1);
      waited++;
      seen = held_run >= 64;
    end
  endtask

  // a BIST run from the TAP, with the partitions' restart given to the model
  task automatic run_bist(output int length, input bit read_results);
    bit        seen;
    bit        lost;
    longint    rise;
    bit        done;
    bit        running;
    bit [15:0] reported;
    bit [15:0] data;
    longint    started;
    bit [27:0] faulty = stuck_macros;
    bit [1:0]  result;

    ready_free = 0;
    bist_failed_seen = 0;
    bist_request(1);
    started = tap_update_cycle - 4;
    board.start_clear(started);
    wait_held(400, seen);
    if (!seen)
      fail("BIST start did not hold the ports");
    bist_request(0);
    cycles(200);
    ring_wait(ring_send({RING_NODE, 1'b0, 1'b0, 2'b00, 8'h02}, 0, status_check(16'h0010, 16'h001f)), data, lost);
    bist_status(done, running, reported);
    if (!running)
      fail("BIST_STATUS does not show the run");

    // the TAP takes the results only while it sees no run, when the core holds them still
    bist_result(2, result);
    if (reported != 0 || result != 2'b00)
      fail($sformatf("bist_results_gated: during a run BIST_STATUS gives length %0d and BIST_RESULT %b", reported,
                     result));
    wait_all_high(25000, rise);
    release_stuck_bits();
    if (rise < 0) begin
      fail("ports not ready again after BIST");
      return;
    end
    board.end_clear(rise + 1);
    bist_done_seen = 1;
    bist_failed_seen = faulty != 0;
    bist_status(done, running, reported);
    if (!done || running)
      fail($sformatf("BIST_STATUS after the run: done %0d running %0d", done, running));
    if (reported > 20000 || reported + 600 < rise - started || reported > rise - started)
      fail($sformatf("BIST_STATUS gives %0d cycles, the ports were held for %0d", reported, rise - started));
    length = reported;
    if (read_results)
      check_bist_results(faulty);
    if (traffic == TRAFFIC_NONE) begin
      wait_answered();
      ready_free = 1;
    end
  endtask

  function automatic ring_check_t status_check(bit [15:0] value, bit [15:0] mask);
    ring_check_t check = register_check(8'h02, 0, 0);
    check.value = value;
    check.mask = mask;
    return check;
  endfunction

  task automatic quiet_check();
    settle();
    check_registers();
  endtask

  // scenarios

  task automatic test_basic();
    bit [15:0] data;
    bit [39:0] key;
    longint    worst = 0;

    // TAP
    check_idcode();
    check_bypass(4'hf);
    check_bypass(4'h0);
    check_bypass(4'h7);
    check_bypass(4'hc);
    check_idcode();

    // registers
    reg_read(8'h00, data);
    reg_read(8'h01, data);
    reg_read(8'h02, data);
    reg_read(8'h03, data);
    reg_read(8'h04, data);
    reg_read(8'h05, data);
    reg_read(8'h0f, data);
    reg_read(8'h20, data);
    reg_read(8'h80, data);
    reg_read(8'hff, data);
    reg_write(8'h00, 16'hffff);
    reg_write(8'h02, 16'hffff);
    reg_write(8'h13, 16'h1234);
    reg_write(8'h30, 16'h5555);
    reg_read(8'h00, data);
    check_registers();

    // the uncontended lookup in both slot phases
    key = key_in(3);
    single(0, OP_OPEN, key, 0);
    for (int phase = 0; phase < 2; phase++) begin
      longint latency;
      cycles(20);

      // the driver offers it at the next edge and the port takes it at the one after
      if ((cycle + 2 - reset_release_edge) % 2 != phase)
        cycles(1);
      latency_accept = -1;
      latency_response = -1;
      latency_watch = 1;
      send(0, OP_LOOKUP, key, 0);
      wait_answered();
      latency_watch = 0;
      if ((latency_accept - reset_release_edge) % 2 != phase)
        fail("bench: lookup taken in the wrong slot phase");
      latency = latency_response - 1 - latency_accept;
      if (latency > worst)
        worst = latency;
      $display("lookup from port 0 to partition 3 in phase %0d: %0d cycles", phase, latency);
    end
    $display("FIGURE lookup_latency_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("lookup latency %0d cycles", worst));

    // the same from every port to every partition, to catch a slow path
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++) begin
        bit [39:0] other = key_in(q);
        single(p, OP_OPEN, other, 0);
        single(p, OP_LOOKUP, other, 0);
        single(p, OP_CLOSE, other, 0);
        single(p, OP_LOOKUP, other, 0);
        single(p, OP_CLOSE, other, 0);
        single(p, OP_REFRESH, other, 5);
      end

    // CONTROL holds every port's ready low
    ready_free = 0;
    reg_write(8'h04, 16'hffff);
    reg_read(8'h04, data);
    for (int p = 0; p < 4; p++)
      send(p, OP_LOOKUP, key, 0);
    repeat (200) begin
      cycles(1);
      for (int p = 0; p < 4; p++)
        if (req_ready[p])
          fail($sformatf("port %0d ready while CONTROL holds it", p));
    end
    if (board.outstanding_total() != 0)
      fail("a request was taken while CONTROL held the ports");
    reg_write(8'h04, 16'h0000);
    wait_answered();
    ready_free = 1;
    reg_read(8'h04, data);

    // tags come back unchanged whatever their value
    for (int i = 0; i < 300; i++)
      send(i % 4, OP_LOOKUP, key, 0);
    wait_answered();
    quiet_check();
  endtask

  task automatic test_workload();
    int    fewest = 1 << 30;
    int    length = 4000;
    fill_pools(24);
    timeout_percent = 30;
    timeout_limit = 600;
    rsp_ready_percent = 100;
    offer_percent = 100;
    start_traffic(TRAFFIC_STEERED);
    measure(300, length);
    stop_traffic();
    for (int q = 0; q < 4; q++) begin
      int rate = board.window_count[q] * 1000 / length;
      $display("partition %0d: %0d operations in %0d cycles", q, board.window_count[q], length);
      if (rate < fewest)
        fewest = rate;
    end
    $display("FIGURE partition_ops_per_kcycle %0d", fewest);
    quiet_check();

    // the armed deadlines fall due and leave as events
    advance(timeout_limit + 2);
    quiet_check();

    // a second burst with backpressure on every channel
    rsp_ready_percent = 70;
    exp_ready_percent = 60;
    start_traffic(TRAFFIC_STEERED);
    cycles(1500);
    stop_traffic();
    advance(timeout_limit + 2, 2);
    quiet_check();
  endtask

  // responses held back at the ports, with the order of each port and partition checked by the scoreboard
  task automatic test_backpressure();
    int        length = 2000;
    int        rate;
    longint    stalled [4];
    fill_pools(24);
    timeout_percent = 30;
    timeout_limit = 600;
    offer_percent = 100;

    // every port to every partition, each port held at its own share of cycles
    port_ready_percent = '{35, 55, 75, 90};
    start_traffic(TRAFFIC_STEERED);
    cycles(2000);
    stop_traffic();
    quiet_check();

    // one partition answering all four ports
    for (int p = 0; p < 4; p++)
      steer_mask[p] = 4'b0100;
    port_ready_percent = '{40, 60, 80, 50};
    start_traffic(TRAFFIC_STEERED);
    cycles(1500);
    stop_traffic();
    quiet_check();

    // ports 0 to 2 mostly stalled on partitions 0 to 2, port 3 alone on partition 3 and never stalled
    for (int p = 0; p < 3; p++) begin
      steer_mask[p] = 4'b0111;
      port_ready_percent[p] = 30;
    end
    steer_mask[3] = 4'b1000;
    port_ready_percent[3] = 100;
    for (int p = 0; p < 4; p++)
      stalled[p] = rsp_stalled[p];
    start_traffic(TRAFFIC_STEERED);
    measure(300, length);
    stop_traffic();
    for (int q = 0; q < 4; q++)
      $display("partition %0d: %0d operations in %0d cycles", q, board.window_count[q], length);
    rate = board.window_count[3] * 1000 / length;
    $display("FIGURE unstalled_partition_ops_per_kcycle %0d", rate);
    if (rate < 495)
      fail($sformatf("partition 3 with its port never stalled gives %0d operations per 1000 cycles", rate));
    for (int p = 0; p < 3; p++)
      if (rsp_stalled[p] - stalled[p] < length / 4)
        fail($sformatf("port %0d held a response in only %0d cycles", p, rsp_stalled[p] - stalled[p]));

    for (int p = 0; p < 4; p++) begin
      steer_mask[p] = 4'hf;
      port_ready_percent[p] = -1;
    end
    advance(timeout_limit + 2);
    quiet_check();
  endtask

  task automatic test_random();
    int length = 3000;
    longint total = 0;
    fill_shared(600);
    timeout_percent = 30;
    timeout_limit = 300;
    start_traffic(TRAFFIC_RANDOM);
    measure(300, length);
    stop_traffic();
    for (int q = 0; q < 4; q++)
      total += board.window_count[q];
    $display("FIGURE random_ops_per_kcycle %0d", total * 1000 / length);
    if (total * 1000 / length < 1000)
      fail($sformatf("random keys give only %0d operations per 1000 cycles", total * 1000 / length));
    quiet_check();

    // a few keys shared by all ports, with backpressure and expiries between bursts
    for (int round = 0; round < 4; round++) begin
      fill_shared(round == 0 ? 12 : 120);
      rsp_ready_percent = 60 + 10 * round;
      exp_ready_percent = 50;
      offer_percent = 70;
      timeout_limit = 60;
      start_traffic(TRAFFIC_RANDOM);
      cycles(1200);
      stop_traffic();
      advance(30, 1 + round % 3);
      settle();
    end
    advance(80);
    quiet_check();
  endtask

  task automatic test_generation();
    bit [39:0] first;
    bit [39:0] shrinking;
    bit [39:0] churn [$];
    bit [39:0] growing [3];
    stash_free = 1;

    // a closed handle keeps its node, so open and close churn moves to the next handle
    first = spread_key(1, 0);
    single(1, OP_OPEN, first, 3000);
    single(1, OP_REFRESH, first, 0);
    single(1, OP_CLOSE, first, 0);
    for (int i = 0; i < 128; i++) begin
      churn.push_back(spread_key(1, 1 + i));
      send(1, OP_OPEN, churn[i], 0);
      send(1, OP_CLOSE, churn[i], 0);
    end
    wait_answered();
    for (int i = 0; i < 128; i++) begin
      send(1, OP_OPEN, churn[i], 2000 + i);
      send(1, OP_CLOSE, churn[i], 0);
    end
    wait_answered();
    check_registers();

    // refreshes with shrinking timeouts: the ninth is refused until the oldest node leaves
    shrinking = spread_key(2, 0);
    single(2, OP_OPEN, shrinking, 10000);
    for (int i = 0; i < 128; i++) begin
      send(2, OP_REFRESH, shrinking, 9000 - 50 * i);
      if (i % 16 == 0)
        send(2, OP_LOOKUP, shrinking, 0);
    end
    send(2, OP_REFRESH, shrinking, 0);
    wait_answered();

    // refreshes with growing timeouts: the bound follows the oldest node as it leaves
    for (int k = 0; k < 3; k++) begin
      growing[k] = spread_key(3, k);
      single(3, OP_OPEN, growing[k], 100 + k);
      for (int i = 1; i < 34; i++)
        send(3, OP_REFRESH, growing[k], 100 + 10 * i + k);
    end
    wait_answered();
    check_registers();
    for (int step = 0; step < 12; step++) begin
      advance(25);
      settle();
      for (int k = 0; k < 3; k++)
        send(3, OP_REFRESH, growing[k], 500);
      wait_answered();
    end
    for (int k = 0; k < 3; k++)
      send(3, OP_REFRESH, growing[k], 0);
    wait_answered();

    // the churned handles come free once their stale nodes leave
    advance(3100);
    settle();
    send(2, OP_REFRESH, shrinking, 5);
    send(2, OP_REFRESH, shrinking, 0);
    single(1, OP_OPEN, spread_key(1, 300), 0);
    single(1, OP_OPEN, spread_key(1, 301), 0);
    check_registers();

    // no early expiry: only the newest node of the shrinking refreshes is live
    advance(4700);
    settle();
    single(2, OP_REFRESH, shrinking, 0);
    advance(2300, 2);
    settle();
    for (int i = 0; i < 40; i++)
      send(2, OP_REFRESH, shrinking, 1 + i % 3);
    wait_answered();
    advance(4);
    expect_count(ST_GEN_LIMIT, 100, 300);
    quiet_check();
  endtask

  task automatic test_capacity();
    bit [39:0] keys [4][$];
    int        handles = model.part[0].exchanges;
    int        pairs;
    stash_free = 1;
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 514; i++)
        keys[q].push_back(spread_key(q, i));

    // partition 0: an open with a timeout on every handle and one more; partition 1: exchanges each
    // refreshed once until the heap holds 511 nodes; partition 2: open and close pairs inside one
    // timeout; partition 3: every handle with no timeout
    pairs = handles < 512 ? handles + 1 : 512;
    for (int i = 0; i <= handles && i < 512; i++)
      send(0, OP_OPEN, keys[0][i], 4000 + i);
    for (int i = 0; i < 256; i++)
      send(1, OP_OPEN, keys[1][i], 2000 + i);
    for (int i = 0; i < 256; i++)
      send(1, OP_REFRESH, keys[1][i], 1000 + i);
    for (int i = 0; i < pairs; i++) begin
      send(2, OP_OPEN, keys[2][i], 3000 - i);
      send(2, OP_CLOSE, keys[2][i], 0);
    end
    for (int i = 0; i <= handles; i++)
      send(3, OP_OPEN, keys[3][i], 0);
    wait_answered();
    check_registers();

    // a zero timeout needs no heap room, and no handle is refused before the heap is asked
    send(0, OP_OPEN, keys[0][512], 0);
    send(0, OP_OPEN, keys[0][513], 7);
    send(0, OP_REFRESH, keys[0][3], 9);
    send(0, OP_REFRESH, keys[0][3], 0);
    send(1, OP_REFRESH, keys[1][255], 4);
    send(1, OP_OPEN, keys[1][300], 4);
    send(1, OP_OPEN, keys[1][300], 0);
    send(1, OP_REFRESH, keys[1][300], 0);
    send(2, OP_OPEN, keys[2][512], 1);
    send(2, OP_OPEN, keys[2][512], 0);
    send(2, OP_OPEN, keys[2][513], 0);
    send(3, OP_OPEN, keys[3][512], 0);
    send(3, OP_OPEN, keys[3][513], 5);
    for (int i = 0; i < handles; i += 7)
      send(3, OP_LOOKUP, keys[3][i], 0);
    wait_answered();
    check_registers();
    expect_count(ST_HEAP_FULL, 2, 10);
    // at 512 exchanges partitions 0 and 2 fill the heap's 511 nodes before they run out of handles
    expect_count(ST_FULL, handles < 512 ? 5 : 4, 12);

    // everything leaves, and every handle opens again with no timeout
    advance(4520);
    settle();
    check_registers();
    for (int i = 0; i < 514; i++) begin
      send(0, OP_CLOSE, keys[0][i], 0);
      send(3, OP_CLOSE, keys[3][i], 0);
      send(2, OP_OPEN, keys[2][i], 0);
      if (i < 301)
        send(1, OP_CLOSE, keys[1][i], 0);
    end
    wait_answered();
    for (int i = 0; i < 514; i += 3)
      send(2, OP_CLOSE, keys[2][i], 0);
    wait_answered();
    quiet_check();
  endtask

  task automatic test_heap();
    longint    refused;
    bit [39:0] anchor;
    bit [39:0] refreshed;

    // many nodes due on one tick down one heap path, in every partition
    stash_free = 1;
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 16; i++)
        send(q, OP_OPEN, spread_key(q, i), 200 - i * 4 + q);
    for (int q = 0; q < 4; q++)
      for (int i = 16; i < 28; i++)
        send(q, OP_OPEN, spread_key(q, i), 150);
    wait_answered();
    advance(210);
    settle();

    // one partition filled towards 511 nodes, with pops running between the inserts
    stash_free = 0;
    for (int round = 0; round < 28; round++) begin
      // stale nodes leave unseen while requests run, so the heap stays clear of its limit here
      for (int i = 0; i < 24; i++)
        if (model.part[1].heap.size() + 24 > 480)
          send(random.below(4), OP_LOOKUP, quiet_key(1), 0);
        else if (random.chance(50) || model.part[1].open_total < 16)
          send(random.below(4), OP_OPEN, key_in(1), 20 + random.below(400));
        else
          send(random.below(4), OP_REFRESH, quiet_key(1), 20 + random.below(400));
      wait_answered();
      advance(1 + random.below(6));
      cycles(random.below(12));
      if (round % 8 == 7) begin
        settle();
        close_idle(1);
      end
    end
    settle();
    close_idle(1);
    check_registers();

    // The heap is emptied before it is filled exactly. Stale nodes that have been the root may or may
    // not have left by now, so a count that starts with them is known only to within their number.
    advance(420);
    settle();
    if (model.part[1].heap.size() != 0)
      fail($sformatf("bench: %0d nodes left in partition 1 before the fill", model.part[1].heap.size()));

    // exactly to 511, with refreshes once the handles run out, then one more is refused; an earlier
    // live root keeps the stale nodes of the refreshes in the heap
    anchor = key_in(1);
    single(1, OP_OPEN, anchor, 4990);
    for (int round = 0; round < 64 && model.part[1].heap.size() < 511; round++) begin
      for (int i = model.part[1].heap.size(); i < 511 && i < model.part[1].heap.size() + 16; i++)
        if (model.part[1].open_total + i - model.part[1].heap.size() < model.part[1].exchanges)
          send(1, OP_OPEN, key_in(1), 5000);
        else begin
          do
            refreshed = quiet_key(1);
          while (refreshed == anchor);
          send(1, OP_REFRESH, refreshed, 5000);
        end
      wait_answered();
    end
    refused = board.status_count[ST_HEAP_FULL];
    single(1, OP_REFRESH, quiet_key(1), 5000);
    if (model.part[1].open_total < model.part[1].exchanges) begin
      single(1, OP_OPEN, key_in(1), 5000);
      refused++;
    end
    if (board.status_count[ST_HEAP_FULL] != refused + 1)
      fail("an insert into a heap of 511 nodes was not refused");
    check_registers();
    advance(420);
    settle();
    check_registers();

    // a heap that runs empty and fills again while it pops
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 8; i++)
        send(i % 4, OP_OPEN, key_in(i % 4), 1 + random.below(12));
      wait_answered();
      advance(3);
    end
    advance(5100);
    quiet_check();
  endtask

  task automatic test_stall();
    bit [39:0] opened [4][$];

    // two due nodes in partition 0: the merge holds the first, the second stays the due root
    board.pops_stopped = 1;
    exp_stalled = 1;
    single(0, OP_OPEN, key_in(0), 100);
    single(0, OP_OPEN, key_in(0), 101);
    single(1, OP_OPEN, key_in(1), 150);
    single(3, OP_OPEN, key_in(3), 0);
    advance(160);
    cycles(60);
    if (!model.stall_pop())
      fail("bench: nothing held by the merge");
    if (!exp_valid)
      fail("no event offered while the link is stalled");

    // maximum timeouts continue while the link stays stalled for 20,000 ticks
    for (int round = 0; round < 40; round++) begin
      for (int q = 0; q < 4; q++) begin
        opened[q].push_back(key_in(q));
        send(q, OP_OPEN, opened[q][$], 16383);
      end
      send(round % 4, OP_OPEN, key_in(round % 4), 1 + random.below(16383));
      send(1, OP_REFRESH, opened[1][random.below(opened[1].size())], 16383 - random.below(4));
      wait_answered();
      advance(496);
    end
    check_registers();

    expect_count(ST_TOO_LATE, 10, 200);
    exp_stalled = 0;
    board.pops_stopped = 0;
    settle();
    check_registers();
    advance(16400);
    quiet_check();
  endtask

  function automatic ring_check_t control_either();
    ring_check_t check = register_check(8'h04, 0, 0);
    check.value = 0;
    check.other_valid = 1;
    check.other = 1;
    return check;
  endfunction

  // TAP reset, then TMS stepped from the first rising edge of tck after release
  task automatic tap_first_edge(real length_ns, bit stay, bit abort_shift);
    bit [63:0] captured;
    bit        sample;
    if (abort_shift) begin
      tap_ir(4'h1);
      tap_step(1, 0, sample);
      tap_step(0, 0, sample);
      tap_step(0, 0, sample);
      repeat (9)
        tap_step(0, 0, sample);
    end
    #7;
    trst_n = 0;
    tms = 1;
    #(length_ns);
    @(posedge tck);
    #5;
    trst_n = 1;
    if (stay)
      tap_step(1, 0, sample);
    tap_step(0, 0, sample);
    tap_step(1, 0, sample);
    tap_step(0, 0, sample);
    tap_step(0, 0, sample);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 0, sample);
      captured[i] = sample;
    end
    tap_step(1, 0, sample);
    tap_step(0, 0, sample);
    if (captured[31:0] != 32'h15843001)
      fail($sformatf("IDCODE read from the first edge after trst_n: %08h", captured[31:0]));
  endtask

  // trst_n released at offset_ns after a rising edge of tck, with tms low: the next rising edge takes the controller
  // to Run-Test/Idle, and IDCODE reads from there
  task automatic tap_release_at(real offset_ns);
    bit [63:0] captured;
    trst_n = 0;
    tms = 0;
    #100;
    @(posedge tck);
    #(offset_ns);
    trst_n = 1;
    @(posedge tck);
    tap_dr(32, 0, captured);
    if (captured[31:0] != 32'h15843001)
      fail($sformatf("trst_n released %0.2f ns after a rising edge of tck: IDCODE reads %08h", offset_ns,
                     captured[31:0]));
  endtask

  // ring reset with a word offered in the first cycle after release
  task automatic ring_reset_first_word(real length_ns, int edges_before);
    bit [15:0] data;
    bit        lost;
    repeat (edges_before)
      @(posedge ring_clk);
    #(3.0 + random.below(12));
    ring_rst_n = 0;
    ring_flush();
    ring_first_word_check = 1;
    ring_first_word_edge = -1;
    void'(ring_request(8'h01, 0, 0));
    #(length_ns);
    ring_rst_n = 1;
    ring_wait(ring_request(8'h00, 0, 0), data, lost);
    if (ring_first_word_edge != 4)
      fail($sformatf("first ring word after reset taken at edge %0d", ring_first_word_edge));
    ring_first_word_check = 0;
  endtask

  task automatic test_ring();
    bit [15:0] data;
    bit        lost;
    real       release_offsets [] = '{0.5, 12.5, 24.6, 25.6, 37.6, 49.7};

    // frames for other nodes and responses pass unchanged, in order, under backpressure
    ready_free = 0;
    ring_ready_percent = 60;
    ring_gap_percent = 30;
    for (int i = 0; i < 60; i++) begin
      case (random.below(5))
        0: void'(ring_pass({4'd0, 12'(random.next())}, 16'(random.next())));
        1: void'(ring_pass({4'd1, 1'(random.next()), 1'b1, 10'(random.next())}, 16'(random.next())));
        2: void'(ring_pass({4'(2 + random.below(14)), 12'(random.next())}, 16'(random.next())));
        3: void'(ring_request(8'(random.below(40)), 0, 0));
        default: void'(ring_request(8'h04, 1, 16'(random.next())));
      endcase
    end
    ring_wait(ring_request(8'h00, 0, 0), data, lost);
    reg_write(8'h04, 0);
    cycles(20);
    ready_free = 1;

    // error flags clear on a written one
    for (int q = 0; q < 4; q++)
      reg_write(8'h1c + q, 16'h0003);
    check_registers();

    // ring reset with traffic on the ports
    fill_shared(300);
    start_traffic(TRAFFIC_RANDOM);
    ready_free = 0;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 12; i++)
        void'(ring_pass(16'h2000 + i, 16'(i)));
      void'(ring_request(8'h04, 1, 16'h0001));
      ring_ready_percent = 100;
      ring_reset_first_word(round == 0 ? 80.0 : 80.0 + 37 * round, 4 + random.below(8));
      ring_wait(ring_send({RING_NODE, 1'b0, 1'b0, 2'b00, 8'h04}, 0, control_either()), data, lost);
      reg_write(8'h04, 0);
      ring_ready_percent = 70;
    end
    stop_traffic();
    ready_free = 1;
    reg_read(8'h04, data);

    // the TAP acts on the first edge after trst_n
    tap_first_edge(100.0, 0, 0);
    tap_first_edge(100.0, 1, 0);
    tap_first_edge(160.0, 0, 1);

    // trst_n released just after and before each edge of tck
    foreach (release_offsets[i])
      tap_release_at(release_offsets[i]);
    tap_reset();
    check_idcode();
    quiet_check();
  endtask

  // After a completed run in which macro 2 failed, a capture of BIST_STATUS or BIST_RESULT meets a core reset of
  // the minimum length that fell 5 to 125 ns before the capturing edge of tck. The TAP sees done through a
  // synchronizer, so up to two edges after the reset it may still read the run; it must read the run's own
  // result or no result, never a mix, and no result once the reset has passed.
  task automatic bist_capture_reset();
    localparam real TCK_PERIOD = 50.14;
    int        length;
    int        width;
    int        own = 0;
    int        none = 0;
    bit        sample;
    bit [63:0] captured;

    for (int point = 0; point < 7; point++) begin
      bit  result_register = point % 2;
      real lead = 5.0 + 20.0 * point;
      bit  done;
      bit  running;
      bit  [15:0] reported;
      bit  [1:0] result;

      hold_stuck_bit(2, 10, 0);
      run_bist(length, 0);
      if (result_register) begin
        tap_ir(4'hA);
        tap_dr(5, 2, captured);
        tap_ir(4'hB);
        width = 2;
      end else begin
        tap_ir(4'h9);
        width = 18;
      end

      // from Run-Test/Idle: Select-DR, Capture-DR, and the capturing edge three tck periods on
      captured = 0;
      fork
        begin
          tap_step(1, 0, sample);
          tap_step(0, 0, sample);
          tap_step(0, 0, sample);
          for (int i = 0; i < width; i++) begin
            tap_step(i == width - 1, 0, sample);
            captured[i] = sample;
          end
          tap_step(1, 0, sample);
          tap_step(0, 0, sample);
        end
        begin
          #(3.0 * TCK_PERIOD - 1.0 - lead);
          core_reset(80.0);
        end
      join

      if (result_register) begin
        if (captured[1:0] == 2'b11)
          own++;
        else if (captured[1:0] == 2'b00)
          none++;
        else
          fail($sformatf("BIST_RESULT of failed macro 2 captured %b with a core reset %0.0f ns before",
                         captured[1:0], lead));
      end else begin
        if (captured[17:0] == {2'b10, 16'(length)})
          own++;
        else if (captured[17:0] == 0)
          none++;
        else
          fail($sformatf("BIST_STATUS captured done %0d running %0d length %0d with a core reset %0.0f ns before, the run %0d",
                         captured[17], captured[16], captured[15:0], lead, length));
      end

      // once the reset has passed, the completed run reads as not done
      wait_ready();
      bist_status(done, running, reported);
      bist_result(2, result);
      if (done || running || reported != 0 || result != 2'b00)
        fail($sformatf("after a core reset BIST_STATUS gives done %0d running %0d length %0d and BIST_RESULT %b",
                       done, running, reported, result));
    end
    $display("BIST capture under a core reset: %0d of the run's own result, %0d of none", own, none);
    if (own == 0 || none == 0)
      fail($sformatf("BIST capture under a core reset: %0d own and %0d empty results, the sweep missed the window",
                     own, none));
    ready_free = 1;
  endtask

  task automatic test_bist();
    int        length;
    bit        seen;
    bit [15:0] data;
    bit [39:0] keys [4];

    // concurrent BIST of all 28 macros, with a request waiting on every port
    for (int p = 0; p < 4; p++) begin
      keys[p] = key_in(p);
      single(p, OP_OPEN, keys[p], 0);
    end
    fork
      run_bist(length, 1);
      begin
        wait_held(600, seen);
        for (int p = 0; p < 4; p++)
          send(p, OP_LOOKUP, keys[p], 0);
        for (int p = 0; p < 4; p++)
          send(p, OP_OPEN, keys[p], 0);
      end
    join
    $display("FIGURE bist_cycles %0d", length);
    check_registers();

    // a stuck bit in a table memory of partition 0 and in heap level 7 of partition 2
    hold_stuck_bit(2, 10, 0);
    hold_stuck_bit(19, 37, 1);
    run_bist(length, 1);
    check_registers();

    // BIST started in mid-traffic; a start during the run is ignored
    fill_shared(200);
    timeout_limit = 100;
    start_traffic(TRAFFIC_RANDOM);
    cycles(800);
    fork
      run_bist(length, 0);
      begin
        cycles(2400);
        bist_request(1);
        bist_request(0);
      end
    join
    cycles(600);
    stop_traffic();
    ready_free = 1;
    wait_held(1000, seen);
    if (seen)
      fail("a BIST start during a run started another");
    advance(110);
    quiet_check();
  endtask

  task automatic test_race();
    bit [39:0] key;
    int        q;

    // all ports on one key at once
    for (int round = 0; round < 24; round++) begin
      key = key_in(round % 4);
      for (int p = 0; p < 4; p++)
        send(p, round % 3 == 0 ? OP_OPEN : pick_opcode(), key, random.below(3) == 0 ? 50 : 0);
      wait_answered();
      for (int p = 0; p < 4; p++)
        send(p, pick_opcode(), key, random.below(2) ? 40 : 0);
      wait_answered();
    end

    // opens competing for the lowest free handle
    for (int round = 0; round < 16; round++) begin
      bit [39:0] keys [4];
      q = round % 4;
      for (int p = 0; p < 4; p++) begin
        keys[p] = key_in(q);
        send(p, OP_OPEN, keys[p], round % 2 ? 30 : 0);
      end
      wait_answered();
      for (int p = 0; p < 2; p++)
        send(p, OP_CLOSE, keys[p], 0);
      wait_answered();
    end
    advance(60);
    settle();

    // a close or refresh while the node of its handle pops
    for (int round = 0; round < 24; round++) begin
      bit [39:0] keys [4];
      q = round % 4;
      for (int i = 0; i < 4; i++) begin
        keys[i] = key_in(q);
        single(i, OP_OPEN, keys[i], 3);
      end
      board.hold[q] = 1;
      advance(3);
      cycles(round % 8);
      for (int i = 0; i < 4; i++)
        send(i, i % 2 ? OP_REFRESH : OP_CLOSE, keys[i], i == 3 ? 2 : 0);
      while (board.outstanding_total() != 0 || send_queue[0].size() + send_queue[1].size() +
             send_queue[2].size() + send_queue[3].size() != 0)
        cycles(1);
      cycles(120);

      // every pop has happened by now, so a node that sent no event was stale when it left
      board.pops_stopped = 1;
      board.hold[q] = 0;
      wait_answered();
      board.pops_stopped = 0;
      settle();
      advance(4);
      settle();
    end
    quiet_check();
  endtask

  // an open exchange of partition q none of whose nodes is due, and far from the generation limit
  function automatic bit [39:0] quiet_key(int q);
    xcm_partition part = model.part[q];
    bit           due [HANDLES_MAX];
    bit [39:0]    keys [$];
    foreach (part.heap[n])
      if (reached(model.now, part.heap[n].deadline))
        due[part.heap[n].handle] = 1;
    foreach (part.table_handle[key])
      if (!due[part.table_handle[key]] && part.count[part.table_handle[key]] < 8)
        keys.push_back(key);
    return keys.size() == 0 ? key_in(q) : keys[random.below(keys.size())];
  endfunction

  // exchanges of partition q with no node left are closed, so that their handles come free
  task automatic close_idle(int q);
    foreach (model.part[q].table_handle[key])
      if (model.part[q].count[model.part[q].table_handle[key]] == 0)
        send(random.below(4), OP_CLOSE, key, 0);
    wait_answered();
  endtask

  // ticks while the traffic pauses, with the due nodes gone before it resumes
  task automatic advance_with_traffic(int count);
    int kind = traffic;
    traffic = TRAFFIC_NONE;
    wait_answered();
    advance(count);
    settle();
    traffic = kind;
  endtask

  task automatic test_resets();
    bit [15:0]   data;
    bit          lost;
    ring_check_t check;

    fill_shared(400);
    timeout_limit = 40;

    // a long core reset: ring requests are answered ERROR, and nothing is written
    core_reset_assert();
    #400;
    check = register_check(8'h04, 1, 1);
    control_value = 0;
    check.allow_ok = 0;
    check.allow_error = 1;
    ring_wait(ring_send({RING_NODE, 1'b1, 1'b0, 2'b00, 8'h04}, 1, check), data, lost);
    ring_wait(ring_send({RING_NODE, 1'b0, 1'b0, 2'b00, 8'h00}, 0, check), data, lost);
    core_reset_release();
    wait_ready();
    ready_free = 1;
    reg_read(8'h04, data);

    // each reset alone in mid-traffic, with an access in the first cycle after it
    for (int round = 0; round < 2; round++) begin
      start_traffic(TRAFFIC_RANDOM);
      cycles(900 + random.below(300));
      fork
        begin
          #(random.below(7));
          core_reset(round == 0 ? 80.0 : 240.0);
        end
        begin
          ring_error_allowed = 1;
          ring_loose = 1;
          repeat (6)
            reg_read(8'h00, data);
        end
      join
      wait_ready();
      ring_error_allowed = 0;
      cycles(600);
      stop_traffic();
      ready_free = 1;
      ring_loose = 0;
      settle();
      check_registers();

      start_traffic(TRAFFIC_RANDOM);
      cycles(300);
      for (int i = 0; i < 8; i++)
        void'(ring_pass(16'h3000 + i, 16'(i)));
      void'(ring_request(8'h00, 0, 0));
      ring_reset_first_word(round == 0 ? 80.0 : 130.0, 5);
      cycles(300);
      tap_first_edge(round == 0 ? 100.0 : 170.0, round, 1);
      stop_traffic();
      settle();
      check_registers();
    end

    // minimum lengths from a random state, alone and together
    for (int round = 0; round < 4; round++) begin
      start_traffic(TRAFFIC_RANDOM);
      cycles(700);
      advance_with_traffic(20);
      cycles(200 + random.below(50));
      #(random.below(11));
      ring_error_allowed = round == 3;
      fork
        if (round == 0 || round == 3)
          core_reset(80.0);
        if (round == 1 || round == 3)
          ring_reset_first_word(80.0, 0);
        if (round == 2 || round == 3)
          tap_first_edge(100.0, 0, 0);
      join
      if (round == 0 || round == 3)
        wait_ready();
      cycles(400);
      stop_traffic();
      ready_free = 1;
      ring_error_allowed = 0;
      check_idcode();
      advance(50);
      settle();
      check_registers();
    end

    // a core reset against a capture of a completed run's results
    bist_capture_reset();
    quiet_check();
  endtask

  // A read of ID met by a core reset of the minimum length, started at each point of the access in 2 ns steps
  // from the data word's entry to the answer. The read data crosses into ring_clk under the acknowledge, which
  // the node may still see high for two ring_clk edges after the reset; only ERROR with data zero or OK with
  // the register's value may come back.
  task automatic crossing_read_reset();
    bit [15:0]   data;
    bit          lost;
    int          id;
    int          steps;
    int          answered_ok = 0;
    int          answered_error = 0;
    realtime     entry;
    ring_check_t check = register_check(8'h00, 0, 0);
    check.allow_error = 1;

    ready_free = 0;
    ring_ready_percent = 100;
    ring_gap_percent = 0;

    // the access's span without a reset
    id = ring_send({RING_NODE, 1'b0, 1'b0, 2'b00, 8'h00}, 0, check);
    while (ring_words.size() != 0)
      @(posedge ring_clk);
    entry = $realtime;
    ring_wait(id, data, lost);
    steps = int'(($realtime - entry) / 2.0) + 1;

    for (int step = 0; step <= steps; step++) begin
      id = ring_send({RING_NODE, 1'b0, 1'b0, 2'b00, 8'h00}, 0, check);
      while (ring_words.size() != 0)
        @(posedge ring_clk);
      #(2.0 * step);
      core_reset(80.0);
      ring_wait(id, data, lost);
      if (lost)
        return;
      if (ring_status[id] == 2'd0)
        answered_ok++;
      else
        answered_error++;
      // the node sees the core up again before the next read
      #200;
    end
    $display("ring read under a core reset: %0d points, %0d OK, %0d ERROR", steps + 1, answered_ok, answered_error);
    if (answered_ok == 0 || answered_error == 0)
      fail($sformatf("ring read under a core reset: %0d OK and %0d ERROR answers, the sweep missed the access",
                     answered_ok, answered_error));
    wait_ready();
    ready_free = 1;
  endtask

  task automatic test_crossings();
    bit [15:0]   data;
    bit          lost;
    bit          seen;
    ring_check_t check;

    // ring reset at each ring cycle of the ring to register-file handshake
    ready_free = 0;
    for (int offset = 0; offset < 14; offset++) begin
      ring_ready_percent = 100;
      void'(ring_request(8'h04, 1, 16'h0001));
      control_value = 0;
      while (ring_words.size() != 0)
        @(posedge ring_clk);
      repeat (offset)
        @(posedge ring_clk);
      #(2.0 + offset % 5);
      ring_rst_n = 0;
      ring_flush();
      #80;
      ring_rst_n = 1;
      ring_wait(ring_send({RING_NODE, 1'b0, 1'b0, 2'b00, 8'h04}, 0, control_either()), data, lost);
      reg_write(8'h04, 0);
      cycles(60);
      reg_read(8'h04, data);
      reg_read(8'h00, data);
    end
    ready_free = 1;

    // core reset at each core cycle of the same handshake
    for (int offset = 0; offset < 30; offset++) begin
      int id;
      // the response carries the value after the write, or zero if the reset cleared it first
      ring_check_t either = register_check(8'h04, 1, 16'h0001);
      either.allow_error = 1;
      either.value = 1;
      either.other_valid = 1;
      either.other = 0;
      ready_free = 0;
      id = ring_send({RING_NODE, 1'b1, 1'b0, 2'b00, 8'h04}, 16'h0001, either);
      while (ring_words.size() != 0)
        cycles(1);
      repeat (offset)
        @(posedge clk);
      #(1.0 + offset % 3);
      core_reset(80.0);
      ring_wait(id, data, lost);
      #200;
      control_value = 0;
      check = control_either();
      check.other_valid = ring_status[id] == 2'd0;
      ring_wait(ring_send({RING_NODE, 1'b0, 1'b0, 2'b00, 8'h04}, 0, check), data, lost);
      reg_write(8'h04, 0);
      cycles(40);
      reg_read(8'h04, data);
      if (offset % 10 == 9) begin
        wait_ready();
        ready_free = 1;
        single(0, OP_OPEN, key_in(1), 0);
      end
    end
    wait_ready();
    ready_free = 1;

    // TAP reset at each half cycle of the BIST start crossing
    for (int offset = 0; offset < 8; offset++) begin
      bit started;
      bit sample;
      ready_free = 0;
      tap_ir(4'h8);
      tap_step(1, 0, sample);
      tap_step(0, 0, sample);
      tap_step(0, 0, sample);
      tap_step(1, 1, sample);
      fork
        begin
          tap_step(1, 0, sample);
          tap_step(0, 0, sample);
        end
        begin
          #(1.0 + offset * 25.07);
          trst_n = 0;
        end
      join
      #100;
      @(posedge tck);
      #5;
      trst_n = 1;
      tms = 1;
      wait_held(300, started);
      if (started)
        core_reset(80.0);
      wait_ready();
      wait_all_low(700, seen);
      if (seen)
        fail($sformatf("BIST started after a TAP reset at offset %0d", offset));
      tap_reset();
      bist_request(1);
      wait_held(300, seen);
      if (!seen)
        fail($sformatf("BIST did not start after a TAP reset at offset %0d", offset));
      core_reset(80.0);
      wait_ready();
      wait_all_low(700, seen);
      if (seen)
        fail("BIST started again after a core reset");
      bist_request(0);
      ready_free = 1;
      single(offset % 4, OP_OPEN, key_in(offset % 4), 0);
    end

    // core reset at each core cycle of the same crossing
    for (int offset = 0; offset < 10; offset++) begin
      bit        sample;
      bit        done;
      bit        running;
      bit [15:0] length;
      ready_free = 0;
      tap_ir(4'h8);
      tap_step(1, 0, sample);
      tap_step(0, 0, sample);
      tap_step(0, 0, sample);
      tap_step(1, 1, sample);
      tap_step(1, 0, sample);
      fork
        tap_step(0, 0, sample);
        begin
          @(posedge clk);
          repeat (offset)
            @(posedge clk);
          core_reset(80.0);
        end
      join
      wait_ready();
      wait_all_low(700, seen);
      if (seen)
        fail($sformatf("BIST started after a core reset at offset %0d", offset));
      bist_status(done, running, length);
      if (done || running)
        fail($sformatf("BIST_STATUS after a core reset: done %0d running %0d", done, running));
      bist_request(0);
      cycles(10);
      bist_request(1);
      wait_held(300, seen);
      if (!seen)
        fail("BIST did not start after the request was rearmed");
      core_reset(80.0);
      bist_request(0);
      wait_ready();
      ready_free = 1;
      single(1, OP_OPEN, key_in(2), 0);
    end

    // core reset at each point of a register read's handshake
    crossing_read_reset();
    quiet_check();
  endtask

  task automatic run_test();
    case (test_name)
      "basic":      test_basic();
      "workload":   test_workload();
      "backpressure": test_backpressure();
      "random":     test_random();
      "generation": test_generation();
      "capacity":   test_capacity();
      "heap":       test_heap();
      "stall":      test_stall();
      // the crossing cases share the ring's run, since the bench is held to twelve runs
      "ring": begin
        test_ring();
        test_crossings();
      end
      "bist":       test_bist();
      "race":       test_race();
      "resets":     test_resets();
      "crossings":  test_crossings();
      default:      fail($sformatf("no test named %s", test_name));
    endcase
  endtask
