  // every exchange closed and every node gone
  task automatic empty_partitions();
    int ticks = 0;
    traffic = TRAFFIC_NONE;
    wait_answered();
    for (int q = 0; q < 4; q++)
      foreach (model.part[q].table_handle[key])
        send(q, OP_CLOSE, key, 0);
    wait_answered();

    for (int q = 0; q < 4; q++)
      foreach (model.part[q].heap[n]) begin
        bit [31:0] ahead = model.part[q].heap[n].deadline - model.now;
        if (!ahead[31] && ahead + 1 > ticks)
          ticks = ahead + 1;
      end
    advance(ticks);
    settle();
    for (int q = 0; q < 4; q++)
      if (model.part[q].open_total != 0 || model.part[q].heap.size() != 0)
        fail($sformatf("partition %0d still holds %0d exchanges and %0d nodes", q, model.part[q].open_total,
                       model.part[q].heap.size()));
  endtask

  // a closed exchange keeps its handle until the last of its 21 nodes leaves
  task automatic more_node_counts();
    bit [39:0] held [4];
    bit [39:0] passing;
    empty_partitions();
    for (int q = 0; q < 4; q++) begin
      held[q] = spread_key(q, 0);
      send(q, OP_OPEN, held[q], 100);
    end
    wait_answered();

    for (int i = 1; i <= 20; i++)
      for (int q = 0; q < 4; q++)
        send(q, OP_REFRESH, held[q], 100 + 10 * i);
    for (int q = 0; q < 4; q++)
      send(q, OP_CLOSE, held[q], 0);
    wait_answered();
    check_registers();

    // the handle stays taken while nodes remain, so each of these opens gets the next one
    for (int step = 0; step < 16; step++) begin
      advance(20);
      settle();
      for (int q = 0; q < 4; q++) begin
        passing = spread_key(q, 1 + step);
        send(q, OP_OPEN, passing, 0);
        send(q, OP_CLOSE, passing, 0);
      end
      wait_answered();
    end
    quiet_check();
  endtask

  // keys that share both buckets: four fill the table, sixteen the stash, and the next is refused
  task automatic more_stash();
    bit [39:0] keys [4][$];
    bit [17:0] hash;
    bit [15:0] data;
    longint    refused;
    empty_partitions();
    stash_free = 0;
    for (int q = 0; q < 4; q++) begin
      hash = hash_of(random.next());
      hash[1:0] = q;
      for (int i = 0; i < 21; i++)
        keys[q].push_back(key_with_hash(hash, random.next()));
    end

    for (int i = 0; i < 20; i++)
      for (int q = 0; q < 4; q++)
        send(q, OP_OPEN, keys[q][i], 0);
    wait_answered();
    refused = board.status_count[ST_FULL];
    for (int q = 0; q < 4; q++)
      send(q, OP_OPEN, keys[q][20], 0);
    wait_answered();
    if (board.status_count[ST_FULL] != refused + 4)
      fail($sformatf("%0d of four opens were refused with a full stash", board.status_count[ST_FULL] - refused));

    // the walker keeps moving entries, and each walk ends at its limit
    cycles(400);
    for (int q = 0; q < 4; q++) begin
      reg_read(8'h18 + q, data);
      if (data != STASH_ENTRIES)
        fail($sformatf("partition %0d stash holds %0d entries, expected %0d", q, data, STASH_ENTRIES));
      reg_read(8'h1c + q, data);
      if (!data[1])
        fail($sformatf("partition %0d walk error not set with a full stash", q));
    end
    for (int i = 0; i < 20; i++)
      for (int q = 0; q < 4; q++) begin
        send(q, OP_REFRESH, keys[q][i], 0);
        send(q, OP_LOOKUP, keys[q][i], 0);
      end
    wait_answered();

    // stash entries freed out of order and taken again
    for (int i = 4; i < 20; i += 2)
      for (int q = 0; q < 4; q++)
        send(q, OP_CLOSE, keys[q][i], 0);
    wait_answered();
    for (int i = 4; i < 20; i += 2)
      for (int q = 0; q < 4; q++)
        send(q, OP_OPEN, keys[q][i], 0);
    wait_answered();
    for (int i = 0; i < 20; i++)
      for (int q = 0; q < 4; q++)
        send(q, OP_LOOKUP, keys[q][i], 0);
    wait_answered();

    // with four keys left the walker moves every one of them into the table
    for (int i = 19; i >= 4; i--)
      for (int q = 0; q < 4; q++)
        send(q, OP_CLOSE, keys[q][i], 0);
    wait_answered();
    cycles(200);
    for (int q = 0; q < 4; q++) begin
      reg_read(8'h18 + q, data);
      if (data != 0)
        fail($sformatf("partition %0d stash holds %0d entries with room in the table", q, data));
    end

    for (int i = 0; i < 4; i++)
      for (int q = 0; q < 4; q++) begin
        send(q, OP_LOOKUP, keys[q][i], 0);
        send(q, OP_CLOSE, keys[q][i], 0);
      end
    wait_answered();

    // entries 0 to 8 from one bucket pair and entry 9 from another; once the first pair has gone, the walker
    // must still find entry 9 above the freed ones
    for (int q = 0; q < 4; q++) begin
      keys[q].delete();
      hash = hash_of(random.next());
      hash[1:0] = q;
      for (int i = 0; i < 13; i++)
        keys[q].push_back(key_with_hash(hash, random.next()));
      hash[9:2] = ~hash[9:2];
      hash[17:10] = ~hash[17:10];
      for (int i = 13; i < 18; i++)
        keys[q].push_back(key_with_hash(hash, random.next()));
    end
    for (int i = 0; i < 13; i++)
      for (int q = 0; q < 4; q++)
        send(q, OP_OPEN, keys[q][i], 0);
    wait_answered();
    for (int i = 13; i < 18; i++)
      for (int q = 0; q < 4; q++)
        send(q, OP_OPEN, keys[q][i], 0);
    wait_answered();
    for (int i = 0; i < 13; i++)
      for (int q = 0; q < 4; q++)
        send(q, OP_CLOSE, keys[q][i], 0);
    wait_answered();
    cycles(200);
    for (int q = 0; q < 4; q++)
      send(q, OP_CLOSE, keys[q][13], 0);
    wait_answered();
    cycles(200);
    for (int q = 0; q < 4; q++) begin
      reg_read(8'h18 + q, data);
      if (data != 0)
        fail($sformatf("partition %0d stash holds %0d entries with room in the table", q, data));
    end
    for (int i = 14; i < 18; i++)
      for (int q = 0; q < 4; q++) begin
        send(q, OP_LOOKUP, keys[q][i], 0);
        send(q, OP_CLOSE, keys[q][i], 0);
      end
    wait_answered();

    // empty again, with the walk errors cleared
    for (int q = 0; q < 4; q++) begin
      reg_read(8'h18 + q, data);
      if (data != 0)
        fail($sformatf("partition %0d stash holds %0d entries after every key closed", q, data));
      reg_write(8'h1c + q, 16'h0002);
    end
    stash_free = 1;
    quiet_check();
  endtask

  // Every heap filled to 511 nodes, the opens' stale nodes on the left and the refreshes' live ones on the right.
  // The first key is never refreshed, so its live node stays the root and keeps the stale ones in the heap.
  task automatic more_heap();
    bit [39:0] keys [4][$];
    longint    refused;
    empty_partitions();
    for (int i = 0; i < 256; i++)
      for (int q = 0; q < 4; q++) begin
        keys[q].push_back(spread_key(q, i));
        send(q, OP_OPEN, keys[q][i], 600 + i);
      end
    wait_answered();
    for (int i = 0; i < HEAP_NODES - 256; i++)
      for (int q = 0; q < 4; q++)
        send(q, OP_REFRESH, keys[q][i + 1], 1200 + i);
    wait_answered();
    check_registers();

    refused = board.status_count[ST_HEAP_FULL];
    for (int q = 0; q < 4; q++)
      send(q, OP_REFRESH, keys[q][255], 1500);
    wait_answered();
    if (board.status_count[ST_HEAP_FULL] != refused + 4)
      fail("a refresh into a heap of 511 nodes was not refused");

    advance(1500);
    settle();
    check_registers();
    empty_partitions();
  endtask

  // a close while a node eight generations old remains moves that node to bit 9 of the map; once the newer node
  // has left, the old node alone must keep the handle taken
  task automatic more_old_node();
    bit [39:0] early [4];
    bit [39:0] held [4];
    bit [39:0] later [4];
    bit [8:0]  held_handle [4];
    empty_partitions();
    for (int q = 0; q < 4; q++) begin
      early[q] = spread_key(q, 0);
      held[q] = spread_key(q, 1);
      later[q] = spread_key(q, 2);
      send(q, OP_OPEN, early[q], 400);
      send(q, OP_OPEN, held[q], 600);
    end
    wait_answered();
    for (int q = 0; q < 4; q++)
      held_handle[q] = last_response[q].handle;

    // the first node stays behind the live one of the other key
    for (int i = 0; i < 7; i++)
      for (int q = 0; q < 4; q++)
        send(q, OP_REFRESH, held[q], 0);
    for (int q = 0; q < 4; q++)
      send(q, OP_REFRESH, held[q], 100);
    wait_answered();
    for (int q = 0; q < 4; q++)
      send(q, OP_CLOSE, held[q], 0);
    wait_answered();
    advance(150);
    settle();

    for (int q = 0; q < 4; q++)
      send(q, OP_OPEN, later[q], 0);
    wait_answered();
    for (int q = 0; q < 4; q++)
      if (last_response[q].status != ST_OK || last_response[q].handle == held_handle[q])
        fail($sformatf("partition %0d open took handle %0d with status %s while a closed exchange's old node holds it",
                       q, last_response[q].handle, status_name(last_response[q].status)));

    advance(500);
    settle();
    check_registers();
    empty_partitions();
  endtask

  task automatic run_more();
    case (test_name)
      "generation": begin
        more_node_counts();
        more_old_node();
      end
      "capacity":   more_stash();
      "heap":       more_heap();
      default:      ;
    endcase
  endtask
