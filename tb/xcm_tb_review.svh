  // a register read with no expectation, for checks that the model cannot make
  task automatic raw_read(bit [7:0] address, output bit [15:0] data);
    ring_check_t check = register_check(address, 0, 0);
    bit          lost;
    check.mask = 0;
    check.ranged = 0;
    ring_wait(ring_send({RING_NODE, 1'b0, 1'b0, 2'b00, address}, 0, check), data, lost);
  endtask

  // the answer to one request of port p, checked for status and handle
  task automatic expect_answer(int p, bit [1:0] opcode, bit [39:0] key, int timeout, bit [2:0] status,
                               int handle, string what);
    single(p, opcode, key, timeout);
    if (last_response[p].status != status || handle >= 0 && last_response[p].handle != handle)
      fail($sformatf("%s: %s answered %s, expected %s%s", what, request_text(offered), response_text(last_response[p]),
                     status_name(status), handle >= 0 ? $sformatf(" with handle %0d", handle) : ""));
  endtask

  // open and close churn with the longest timeout leaves no node behind, with no tick
  task automatic review_stale_churn();
    bit [39:0] keys [$];
    bit [15:0] data;
    stash_free = 1;
    for (int i = 0; i < 511; i++) begin
      keys.push_back(spread_key(2, i));
      send(0, OP_OPEN, keys[i], 16383);
      send(0, OP_CLOSE, keys[i], 0);
    end
    wait_answered();
    cycles(2200);
    raw_read(8'h16, data);
    if (data != 0)
      fail($sformatf("stale churn: %0d stale nodes stay in the heap with no exchange open", data));
    expect_answer(1, OP_OPEN, spread_key(2, 600), 16383, ST_OK, -1, "stale churn");
    single(1, OP_CLOSE, spread_key(2, 600), 0);
    cycles(100);
    quiet_check();
  endtask

  // a refresh every 100 ticks keeps an exchange alive however long it runs
  task automatic review_steady_refresh();
    bit [39:0] key = spread_key(3, 40);
    longint    refused = board.status_count[ST_GEN_LIMIT];
    longint    events = board.events_taken;
    stash_free = 1;
    single(3, OP_OPEN, key, 1000);
    advance(10);
    single(3, OP_REFRESH, key, 100);
    advance(40);
    single(3, OP_REFRESH, key, 2000);
    for (int step = 0; step < 52; step++) begin
      advance(100);
      single(3, OP_REFRESH, key, 2000);
    end
    if (board.status_count[ST_GEN_LIMIT] != refused || board.events_taken != events)
      fail($sformatf("steady refresh: %0d refreshes refused and %0d events while the owner kept refreshing",
                     board.status_count[ST_GEN_LIMIT] - refused, board.events_taken - events));
    single(3, OP_CLOSE, key, 0);
    settle();
  endtask

  // refreshes up to the generation limit, then a close: the handle stays taken while its nodes wait
  task automatic review_close_wrap();
    bit [39:0] key = spread_key(1, 50);
    int        handle;
    int        granted = 0;
    stash_free = 1;
    single(1, OP_OPEN, key, 3000);
    handle = last_response[1].handle;
    for (int i = 0; i < 32; i++) begin
      single(1, OP_REFRESH, key, 2990 - i);
      if (last_response[1].status == ST_OK)
        granted++;
    end
    if (granted > 8)
      fail($sformatf("close wrap: %0d refreshes granted with every node still in the heap", granted));
    single(1, OP_CLOSE, key, 0);
    for (int i = 0; i < 4; i++) begin
      single(1, OP_OPEN, spread_key(1, 51 + i), 3000 + i);
      if (last_response[1].status == ST_OK && last_response[1].handle == handle && model.part[1].count[handle] != 0)
        fail($sformatf("close wrap: handle %0d opened again while its stale nodes wait", handle));
    end
    for (int i = 0; i < 4; i++)
      single(1, OP_CLOSE, spread_key(1, 51 + i), 0);
    advance(3010);
    quiet_check();
  endtask

  // refreshes racing walker moves over two crowded buckets, with lookups checking every generation
  task automatic review_refresh_walk();
    bit [39:0] keys [$];
    bit [17:0] hash;
    stash_free = 0;
    hash[1:0] = 2'd3;
    hash[9:2] = 8'd77;
    hash[17:10] = 8'd201;
    for (int i = 0; i < 13; i++) begin
      keys.push_back(key_with_hash(hash, random.next()));
      single(i % 4, OP_OPEN, keys[i], i < 2 ? 9000 : 0);
    end
    for (int i = 0; i < 600; i++) begin
      int k = random.below(13);
      if (k < 2)
        send(random.below(4), OP_REFRESH, keys[k], 8990 - i);
      else if (random.chance(50))
        send(random.below(4), OP_REFRESH, keys[k], 0);
      else
        send(random.below(4), OP_LOOKUP, keys[k], 0);
      if (i % 8 == 7)
        for (int k = 0; k < 13; k++)
          send(random.below(4), OP_LOOKUP, keys[k], 0);
    end
    wait_answered();
    foreach (keys[k])
      single(0, OP_CLOSE, keys[k], 0);
    cycles(200);
    settle();
    stash_free = 1;
    for (int q = 0; q < 4; q++)
      reg_write(8'h1c + q, 16'h0003);
    check_registers();
  endtask

  // BIST with timed exchanges open: afterwards nothing of them remains
  task automatic review_bist_state();
    int length;
    stash_free = 1;
    for (int i = 0; i < 200; i++)
      send(i % 4, OP_OPEN, spread_key(0, 100 + i), 300 + i);
    for (int q = 1; q < 4; q++)
      send(q, OP_OPEN, spread_key(q, 100), 250);
    wait_answered();
    run_bist(length, 0);
    check_registers();
    for (int i = 0; i < 4; i++)
      expect_answer(i, OP_OPEN, spread_key(0, 400 + i), 40, ST_OK, i, "BIST clear");
    advance(520);
    quiet_check();
  endtask

  // the link stalled for 40,000 ticks, beyond the 2^15 window of a 16-bit deadline, with partitions 0 and 1
  // holding overdue nodes behind their roots
  task automatic long_stall_release();
    longint events;
    longint resumed;
    longint refused;
    longint granted;

    empty_partitions();
    stash_free = 1;
    for (int i = 0; i < 3; i++) begin
      send(0, OP_OPEN, spread_key(0, 700 + i), 200 + 100 * i);
      send(1, OP_OPEN, spread_key(1, 700 + i), 150 + 100 * i);
    end
    send(2, OP_OPEN, spread_key(2, 700), 100);
    wait_answered();
    board.pops_stopped = 1;
    exp_stalled = 1;
    advance(110);
    cycles(60);
    if (!model.stall_pop())
      fail("bench: nothing held by the merge");
    advance(40000 - 110);

    // an overdue root refuses every timed open
    refused = board.status_count[ST_TOO_LATE];
    single(0, OP_OPEN, spread_key(0, 709), 16383);
    single(1, OP_OPEN, spread_key(1, 709), 1);
    if (board.status_count[ST_TOO_LATE] != refused + 2)
      fail("long stall: a timed open behind an overdue root was not refused");

    // Opens and lookups alternate on partition 0 as the link returns. A pop needs a slot with no insert
    // ahead of it, so every pop of partition 0 is followed by an open in the next slot.
    for (int i = 0; i < 40; i++) begin
      send(0, OP_OPEN, spread_key(0, 710 + i), 1000);
      send(0, OP_LOOKUP, spread_key(0, 700), 0);
    end
    refused = board.status_count[ST_TOO_LATE];
    granted = board.status_count[ST_OK];
    events = board.events_taken;
    exp_stalled = 0;
    board.pops_stopped = 0;
    resumed = cycle;
    while (board.events_taken < events + 7 && cycle < resumed + 400)
      cycles(1);
    if (board.events_taken < events + 7)
      fail($sformatf("long stall: %0d of seven overdue events left within 400 cycles of the link's return",
                     board.events_taken - events));
    wait_answered();
    $display("long stall: seven events within %0d cycles, opens behind them %0d refused and %0d granted",
             cycle - resumed, board.status_count[ST_TOO_LATE] - refused, board.status_count[ST_OK] - granted);
    if (board.status_count[ST_TOO_LATE] == refused || board.status_count[ST_OK] == granted ||
        board.status_count[ST_TOO_LATE] + board.status_count[ST_OK] != refused + granted + 40)
      fail("bench: the opens did not straddle the last overdue pop of partition 0");

    // the opens granted after the last pop fall due 1000 ticks on
    advance(1000);
    quiet_check();
  endtask

  // The link stalled for 70,000 ticks with partitions 0 to 2 empty and an overdue root in partition 3.
  // BIST then clears partition 3, whose last root time lies 2^16 ticks away from any new deadline.
  task automatic long_stall_refill();
    longint refused;
    bit [39:0] keys [4];
    int        length;

    empty_partitions();
    stash_free = 1;
    send(3, OP_OPEN, spread_key(3, 720), 100);
    send(3, OP_OPEN, spread_key(3, 721), 150);
    wait_answered();
    board.pops_stopped = 1;
    exp_stalled = 1;
    advance(110);
    cycles(60);
    if (!model.stall_pop())
      fail("bench: nothing held by the merge");
    advance(70000 - 110);
    refused = board.status_count[ST_TOO_LATE];
    single(3, OP_OPEN, spread_key(3, 722), 20);
    if (board.status_count[ST_TOO_LATE] != refused + 1)
      fail("long stall: a timed open behind a root overdue by 70,000 ticks was not refused");

    run_bist(length, 0);

    // timed opens in the cleared partition and in the partitions left empty
    for (int q = 0; q < 4; q++)
      keys[q] = spread_key(q, 730);
    send(3, OP_OPEN, keys[3], 50);
    send(0, OP_OPEN, keys[0], 40);
    send(1, OP_OPEN, keys[1], 30);
    send(2, OP_OPEN, keys[2], 45);
    wait_answered();
    if (board.status_count[ST_TOO_LATE] != refused + 1)
      fail("long stall: a timed open after BIST or into an empty heap was refused");
    exp_stalled = 0;
    board.pops_stopped = 0;
    advance(60);
    quiet_check();
    empty_partitions();
  endtask

  // The merge chooses a root that turns stale, and its partition's root check drops it while the merge still
  // sees it through its input register. The next root (50) must not leave ahead of partition 1's root (40).
  // The close that makes the root stale is swept across the merge's choice after the stalled link returns.
  task automatic review_stale_choice();
    for (int delay = 0; delay < 16; delay++) begin
      bit [39:0] stale  = spread_key(0, 800 + delay);
      bit [39:0] behind = spread_key(0, 820 + delay);
      bit [39:0] other  = spread_key(1, 800 + delay);
      bit [39:0] first  = spread_key(2, 800 + delay);
      stash_free = 1;
      send(2, OP_OPEN, first, 20);
      send(0, OP_OPEN, stale, 30);
      send(0, OP_OPEN, behind, 50);
      send(1, OP_OPEN, other, 40);
      wait_answered();
      board.pops_stopped = 1;
      exp_stalled = 1;
      advance(60);
      cycles(40);
      if (!model.stall_pop())
        fail("bench: nothing held by the merge");

      send(0, OP_CLOSE, stale, 0);
      cycles(delay);
      exp_stalled = 0;
      cycles(120);

      // every pop has happened by now, so a root that sent no event was stale when it left
      wait_answered();
      board.pops_stopped = 0;
      settle();
      send(0, OP_CLOSE, behind, 0);
      send(1, OP_CLOSE, other, 0);
      send(2, OP_CLOSE, first, 0);
      wait_answered();
    end
    quiet_check();
  endtask

  task automatic run_review();
    case (test_name)
      "capacity":   review_stale_churn();
      "generation": begin
        review_steady_refresh();
        review_close_wrap();
      end
      "race":       begin
        review_refresh_walk();
        review_stale_choice();
      end
      "bist":       review_bist_state();
      // about 130,000 cycles of ticks, so only on request
      "stall":      if ($test$plusargs("long_stall")) begin
                      long_stall_release();
                      long_stall_refill();
                    end
      default: ;
    endcase
  endtask
