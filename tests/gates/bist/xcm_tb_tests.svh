  // The block testbench includes this file in place of its own scenarios when this folder comes first on the
  // include path, so that the gate-level run reuses its TAP, ring and scoreboard as they are.

  localparam int BIST_LIMIT = 20000;
  localparam int MACROS = 28;

  task automatic open_on_every_port(bit [39:0] keys [4]);
    for (int p = 0; p < 4; p++)
      send(p, OP_OPEN, keys[p], 0);
    wait_answered();
  endtask

  // start through the TAP, rearm the request once the ports are held, and wait for done
  task automatic bist_run(output bit [15:0] length);
    bit     done;
    bit     running;
    longint started;

    ready_free = 0;
    bist_failed_seen = 0;
    bist_request(1);
    started = tap_update_cycle;
    board.start_clear(started);
    while (held_run < 64 && cycle - started < 600)
      cycles(1);
    if (held_run < 64)
      fail("BIST start did not hold the ports");
    bist_request(0);

    do begin
      cycles(500);
      bist_status(done, running, length);
    end while (!done && cycle - started < BIST_LIMIT + 5000);
    if (!done || running)
      fail($sformatf("BIST_STATUS %0d cycles after the start: done %0d running %0d", cycle - started, done,
                     running));
    if (length == 0 || length > BIST_LIMIT)
      fail($sformatf("BIST took %0d cycles, the limit is %0d", length, BIST_LIMIT));

    wait_ready();
    board.end_clear(cycle);
    bist_done_seen = 1;
    ready_free = 1;
  endtask

  task automatic run_test();
    bit [39:0] keys [4];
    bit [15:0] length;
    bit [1:0]  result;
    bit [27:0] faulty;
    int        good = 0;

    // content in every partition before the run
    for (int p = 0; p < 4; p++)
      keys[p] = key_in(p);
    open_on_every_port(keys);
    if (board.status_count[ST_OK] != 4)
      fail($sformatf("%0d of 4 opens before BIST answered OK", board.status_count[ST_OK]));

    bist_run(length);

    // every macro tested and good
    for (int index = 0; index < MACROS; index++) begin
      bist_result(index, result);
      $display("macro %0d, partition %0d memory %0d: tested %0d failed %0d", index, index / 7, index % 7, result[1],
               result[0]);
      if (result == 2'b10)
        good++;
      else
        fail($sformatf("BIST_RESULT of macro %0d reads %b", index, result));
    end
    $display("FIGURE bist_cycles %0d", length);
    $display("FIGURE bist_good_macros %0d", good);

    // the partitions start again empty
    for (int p = 0; p < 4; p++)
      send(p, OP_LOOKUP, keys[p], 0);
    wait_answered();
    open_on_every_port(keys);
    check_registers();
    if (board.status_count[ST_NOT_FOUND] != 4 || board.status_count[ST_OK] != 8)
      fail($sformatf("after BIST: %0d lookups not found and %0d opens OK, 4 of each expected",
                     board.status_count[ST_NOT_FOUND], board.status_count[ST_OK] - 4));

    // a stuck bit in a table memory of partition 0 and in heap level 7 of partition 2 fails exactly those two
    hold_stuck_bit(2, 10, 0);
    hold_stuck_bit(19, 37, 1);
    faulty = stuck_macros;
    bist_run(length);
    release_stuck_bits();
    bist_failed_seen = 1;
    for (int index = 0; index < MACROS; index++) begin
      bist_result(index, result);
      $display("macro %0d, partition %0d memory %0d: tested %0d failed %0d", index, index / 7, index % 7, result[1],
               result[0]);
      if (result != {1'b1, faulty[index]})
        fail($sformatf("BIST_RESULT of macro %0d reads %b, expected %b", index, result, {1'b1, faulty[index]}));
    end
    check_registers();
    $display("stuck bits in macros %07h: BIST_RESULT and STATUS read back", faulty);

    if (board.errors == 0)
      $display("GATES PASS bist: %0d of %0d macros good, the faulty %0d found, %0d cycles", good, MACROS,
               $countones(faulty), length);
  endtask
