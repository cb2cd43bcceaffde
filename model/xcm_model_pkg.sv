package xcm_model_pkg;

  // opcodes and statuses
  localparam bit [1:0] OP_OPEN    = 2'd0;
  localparam bit [1:0] OP_LOOKUP  = 2'd1;
  localparam bit [1:0] OP_CLOSE   = 2'd2;
  localparam bit [1:0] OP_REFRESH = 2'd3;

  localparam bit [2:0] ST_OK        = 3'd0;
  localparam bit [2:0] ST_NOT_FOUND = 3'd1;
  localparam bit [2:0] ST_EXISTS    = 3'd2;
  localparam bit [2:0] ST_FULL      = 3'd3;
  localparam bit [2:0] ST_HEAP_FULL = 3'd4;
  localparam bit [2:0] ST_GEN_LIMIT = 3'd5;
  localparam bit [2:0] ST_TOO_LATE  = 3'd6;

  localparam int EXCHANGES     = 256;
  localparam int HANDLES_MAX   = 512;
  localparam int HEAP_NODES    = 511;
  localparam int STASH_ENTRIES = 16;

  typedef struct packed {
    bit [1:0]  opcode;
    bit [7:0]  tag;
    bit [13:0] timeout;
    bit [39:0] key;
  } request_t;

  typedef struct packed {
    bit [2:0] status;
    bit [7:0] tag;
    bit [1:0] partition;
    bit [8:0] handle;
    bit [4:0] generation;
    bit [4:0] reserved;
  } response_t;

  typedef struct packed {
    bit [1:0]  partition;
    bit [8:0]  handle;
    bit [4:0]  generation;
    bit [15:0] deadline;
  } expiry_t;

  typedef struct {
    bit [31:0] deadline;
    bit [8:0]  handle;
    bit [4:0]  generation;
    longint    due_tick;
    bit        passed;
  } node_t;

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_OK:        return "OK";
      ST_NOT_FOUND: return "NOT_FOUND";
      ST_EXISTS:    return "EXISTS";
      ST_FULL:      return "FULL";
      ST_HEAP_FULL: return "HEAP_FULL";
      ST_GEN_LIMIT: return "GEN_LIMIT";
      ST_TOO_LATE:  return "TOO_LATE";
      default:      return "RESERVED";
    endcase
  endfunction

  function automatic string opcode_name(bit [1:0] opcode);
    case (opcode)
      OP_OPEN:   return "open";
      OP_LOOKUP: return "lookup";
      OP_CLOSE:  return "close";
      default:   return "refresh";
    endcase
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("%s key %010h tag %02h timeout %0d", opcode_name(request.opcode), request.key, request.tag,
                     request.timeout);
  endfunction

  function automatic string response_text(response_t response);
    return $sformatf("%s tag %02h handle %0d.%0d generation %0d", status_name(response.status), response.tag,
                     response.partition, response.handle, response.generation);
  endfunction

  // partition select and bucket masks
  function automatic bit [39:0] hash_mask(int index);
    case (index)
      0:  return 40'hea7e702bd3;
      1:  return 40'h17309021ad;
      2:  return 40'h37847ae8af;
      3:  return 40'h857a3806d6;
      4:  return 40'h268ba901b9;
      5:  return 40'h62a49567d3;
      6:  return 40'hd818758a1d;
      7:  return 40'h2aa9a50186;
      8:  return 40'hd2571a0b95;
      9:  return 40'h9bfd7c52ab;
      10: return 40'h29c6074968;
      11: return 40'h7aa87c27f0;
      12: return 40'hb23b1c7ee9;
      13: return 40'hd717e329cd;
      14: return 40'h6d0bab2507;
      15: return 40'h19cd5ce40e;
      16: return 40'h9d3aea0377;
      default: return 40'hee2ce5ec62;
    endcase
  endfunction

  // bit 1:0 partition, 9:2 way 0 bucket, 17:10 way 1 bucket
  function automatic bit [17:0] hash_of(bit [39:0] key);
    bit [17:0] result;
    for (int j = 0; j < 18; j++)
      result[j] = ^(key & hash_mask(j));
    return result;
  endfunction

  function automatic bit [1:0] partition_of(bit [39:0] key);
    bit [17:0] hash = hash_of(key);
    return hash[1:0];
  endfunction

  function automatic bit [7:0] bucket_of(bit [39:0] key, int way);
    bit [17:0] hash = hash_of(key);
    return way == 0 ? hash[9:2] : hash[17:10];
  endfunction

  // a key made from seed whose 18 hash bits equal target
  function automatic bit [39:0] key_with_hash(bit [17:0] target, bit [39:0] seed);
    bit [39:0] rows [18];
    bit [17:0] mixes [18];
    int        pivots [18];
    int        rank;
    bit [17:0] wanted;
    bit [39:0] change;

    for (int j = 0; j < 18; j++) begin
      rows[j] = hash_mask(j);
      mixes[j] = 18'd1 << j;
    end

    // gaussian elimination over GF(2), keeping the row operations in mixes
    rank = 0;
    for (int column = 0; column < 40 && rank < 18; column++) begin
      int found = -1;
      for (int j = rank; j < 18; j++)
        if (found < 0 && rows[j][column])
          found = j;
      if (found >= 0) begin
        bit [39:0] row_swap = rows[found];
        bit [17:0] mix_swap = mixes[found];
        rows[found] = rows[rank];
        mixes[found] = mixes[rank];
        rows[rank] = row_swap;
        mixes[rank] = mix_swap;
        for (int j = 0; j < 18; j++)
          if (j != rank && rows[j][column]) begin
            rows[j] ^= rows[rank];
            mixes[j] ^= mixes[rank];
          end
        pivots[rank] = column;
        rank++;
      end
    end
    assert (rank == 18) else $error("hash masks are not independent");

    wanted = target ^ hash_of(seed);
    change = '0;
    for (int j = 0; j < 18; j++)
      change[pivots[j]] = ^(mixes[j] & wanted);
    return seed ^ change;
  endfunction

  // times are 32-bit tick counts compared by their signed difference
  function automatic bit earlier(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference = a - b;
    return difference[31];
  endfunction

  function automatic bit reached(bit [31:0] now, bit [31:0] deadline);
    bit [31:0] difference = now - deadline;
    return !difference[31];
  endfunction

  // b lies 2^15 ticks or more after a
  function automatic bit window_beyond(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference = b - a;
    return !difference[31] && difference >= 32'd32768;
  endfunction

  // undo records for trying several serializations
  localparam int CHANGE_HANDLE = 0;
  localparam int CHANGE_TABLE  = 1;
  localparam int CHANGE_INSERT = 2;
  localparam int CHANGE_REMOVE = 3;
  localparam int CHANGE_CLEAR  = 4;
  localparam int CHANGE_MARK   = 5;

  typedef struct {
    int        kind;
    int        handle;
    bit        open;
    bit [4:0]  generation;
    bit [4:0]  count;
    bit [39:0] key;
    bit        present;
    bit [8:0]  table_handle;
    int        position;
    node_t     node;
  } change_t;

  class xcm_partition;
    int        index;
    bit [8:0]  table_handle [bit [39:0]];
    bit        open [HANDLES_MAX];
    bit [4:0]  generation [HANDLES_MAX];
    bit [4:0]  count [HANDLES_MAX];
    bit [39:0] key_of [HANDLES_MAX];
    node_t     heap [$];
    change_t   journal [$];
    bit        journal_on;
    int        open_total;
    xcm_partition saved [$];
    int        rule_failures;
    int        exchanges = EXCHANGES;
    bit        explain = 1;
    int        root_cache = -1;
    bit        root_known = 0;

    function new(int index);
      this.index = index;
      clear();
      journal.delete();
    endfunction

    function void clear();
      table_handle.delete();
      for (int h = 0; h < HANDLES_MAX; h++) begin
        open[h] = 0;
        generation[h] = 0;
        count[h] = 0;
        key_of[h] = 0;
      end
      heap.delete();
      root_known = 0;
      open_total = 0;
    endfunction

    // journal
    function int mark();
      return journal.size();
    endfunction

    function void begin_trial();
      journal.delete();
      saved.delete();
      journal_on = 1;
    endfunction

    function void commit();
      journal.delete();
      saved.delete();
      journal_on = 0;
    endfunction

    function void note_handle(int h);
      change_t change;
      if (!journal_on)
        return;
      change.kind = CHANGE_HANDLE;
      change.handle = h;
      change.open = open[h];
      change.generation = generation[h];
      change.count = count[h];
      change.key = key_of[h];
      journal.push_back(change);
    endfunction

    function void note_table(bit [39:0] key);
      change_t change;
      if (!journal_on)
        return;
      change.kind = CHANGE_TABLE;
      change.key = key;
      change.present = table_handle.exists(key);
      change.table_handle = change.present ? table_handle[key] : 9'd0;
      journal.push_back(change);
    endfunction

    function xcm_partition copy();
      xcm_partition other = new(index);
      other.table_handle = table_handle;
      other.open = open;
      other.generation = generation;
      other.count = count;
      other.key_of = key_of;
      other.heap = heap;
      other.open_total = open_total;
      return other;
    endfunction

    function void restore(xcm_partition other);
      table_handle = other.table_handle;
      open = other.open;
      generation = other.generation;
      count = other.count;
      key_of = other.key_of;
      heap = other.heap;
      open_total = other.open_total;
      root_known = 0;
    endfunction

    function void undo(int to);
      while (journal.size() > to) begin
        change_t change = journal.pop_back();
        case (change.kind)
          CHANGE_HANDLE: begin
            if (open[change.handle] != change.open)
              open_total += change.open ? 1 : -1;
            open[change.handle] = change.open;
            generation[change.handle] = change.generation;
            count[change.handle] = change.count;
            key_of[change.handle] = change.key;
          end
          CHANGE_TABLE:
            if (change.present)
              table_handle[change.key] = change.table_handle;
            else
              table_handle.delete(change.key);
          CHANGE_INSERT: begin
            void'(heap.pop_back());
            root_known = 0;
          end
          CHANGE_REMOVE: begin
            heap.insert(change.position, change.node);
            root_known = 0;
          end
          CHANGE_MARK:
            heap[change.position].passed = 0;
          default:
            restore(saved.pop_back());
        endcase
      end
    endfunction

    // whole-partition clear that can be undone
    function void clear_noted();
      change_t change;
      change.kind = CHANGE_CLEAR;
      if (journal_on) begin
        saved.push_back(copy());
        journal.push_back(change);
      end
      clear();
    endfunction

    // handles
    function bit is_free(int h);
      return !open[h] && count[h] == 0;
    endfunction

    function int lowest_free();
      for (int h = 0; h < exchanges; h++)
        if (is_free(h))
          return h;
      return -1;
    endfunction

    function void set_open(int h, bit value);
      if (open[h] != value)
        open_total += value ? 1 : -1;
      open[h] = value;
    endfunction

    // heap
    function int root_position();
      int best = -1;
      if (root_known)
        return root_cache;
      foreach (heap[i])
        if (best < 0 || earlier(heap[i].deadline, heap[best].deadline))
          best = i;
      root_cache = best;
      root_known = 1;
      return best;
    endfunction

    function bit live(node_t node);
      return open[node.handle] && generation[node.handle] == node.generation;
    endfunction

    // the root is due from its deadline on, and overdue from 2^15 ticks after it
    function bit root_due(bit [31:0] now);
      int position = root_position();
      return position >= 0 && reached(now, heap[position].deadline);
    endfunction

    function bit root_overdue(bit [31:0] now);
      int position = root_position();
      return position >= 0 && window_beyond(heap[position].deadline, now);
    endfunction

    function bit too_late(bit [31:0] deadline, bit [31:0] now);
      int position = root_position();
      if (position < 0)
        return 0;
      return root_overdue(now) || (root_due(now) && window_beyond(heap[position].deadline, deadline));
    endfunction

    // a node of handle h and generation n is in the heap
    function bit has_node(int h, bit [4:0] n);
      foreach (heap[i])
        if (heap[i].handle == h && heap[i].generation == n)
          return 1;
      return 0;
    endfunction

    // the generation rule's statements, checked at every advance: the nodes of a handle carry distinct
    // generations at most eight behind the current one while it is open, nine once it is closed
    function void check_rule(int h, string where);
      bit [31:0] seen = 0;
      int nodes = 0;
      bit broken = 0;
      foreach (heap[i])
        if (heap[i].handle == h) begin
          bit [4:0] age = generation[h] - heap[i].generation;
          if ((open[h] ? age > 8 : age == 0 || age > 9) || seen[heap[i].generation])
            broken = 1;
          seen[heap[i].generation] = 1;
          nodes++;
        end
      if (broken || nodes != count[h]) begin
        rule_failures++;
        $error("model: generation rule broken in partition %0d handle %0d at %s: g %0d c %0d, %0d nodes",
               index, h, where, generation[h], count[h], nodes);
      end
    endfunction

    function void insert_node(int h, bit [31:0] deadline, longint due_tick);
      node_t node;
      change_t change;
      node.deadline = deadline;
      node.handle = h;
      node.generation = generation[h];
      node.due_tick = due_tick;
      note_handle(h);
      if (count[h] == 9) begin
        rule_failures++;
        $error("model: partition %0d handle %0d would hold more than nine nodes", index, h);
      end
      count[h]++;
      heap.push_back(node);
      root_known = 0;
      change.kind = CHANGE_INSERT;
      if (journal_on)
        journal.push_back(change);
    endfunction

    function node_t remove_node(int position);
      change_t change;
      node_t node = heap[position];
      int h = node.handle;
      note_handle(h);
      count[h]--;
      change.kind = CHANGE_REMOVE;
      change.position = position;
      change.node = node;
      if (journal_on)
        journal.push_back(change);
      heap.delete(position);
      root_known = 0;
      mark_stale_roots();
      return node;
    endfunction

    function bit table_may_be_full(bit [39:0] key);
      int same_first = 0;
      int same_second = 0;
      bit [7:0] first = bucket_of(key, 0);
      bit [7:0] second = bucket_of(key, 1);
      foreach (table_handle[k]) begin
        if (bucket_of(k, 0) == first)
          same_first++;
        if (bucket_of(k, 1) == second)
          same_second++;
      end
      return same_first >= 2 && same_second >= 2 && table_handle.num() >= STASH_ENTRIES + 4;
    endfunction

    // the response the partition must give, without changing anything
    function response_t expect_response(request_t request, bit [31:0] now);
      response_t expected = '0;
      bit found = table_handle.exists(request.key);
      int h = found ? table_handle[request.key] : 0;
      expected.tag = request.tag;
      case (request.opcode)
        OP_OPEN:
          if (found) begin
            expected.status = ST_EXISTS;
            expected.handle = h;
            expected.generation = generation[h];
          end else if (lowest_free() < 0)
            expected.status = ST_FULL;
          else if (request.timeout != 0 && heap.size() >= HEAP_NODES)
            expected.status = ST_HEAP_FULL;
          else if (request.timeout != 0 && too_late(now + request.timeout, now))
            expected.status = ST_TOO_LATE;
          else begin
            expected.status = ST_OK;
            expected.handle = lowest_free();
            expected.generation = generation[lowest_free()] + 1;
          end
        OP_LOOKUP:
          if (found) begin
            expected.status = ST_OK;
            expected.handle = h;
            expected.generation = generation[h];
          end else
            expected.status = ST_NOT_FOUND;
        OP_CLOSE:
          if (found) begin
            expected.status = ST_OK;
            expected.handle = h;
            expected.generation = generation[h];
          end else
            expected.status = ST_NOT_FOUND;
        default:
          if (!found)
            expected.status = ST_NOT_FOUND;
          else if (has_node(h, generation[h] - 8))
            expected.status = ST_GEN_LIMIT;
          else if (request.timeout != 0 && heap.size() >= HEAP_NODES)
            expected.status = ST_HEAP_FULL;
          else if (request.timeout != 0 && too_late(now + request.timeout, now))
            expected.status = ST_TOO_LATE;
          else begin
            expected.status = ST_OK;
            expected.handle = h;
            expected.generation = generation[h] + 1;
          end
      endcase
      if (expected.status == ST_OK || expected.status == ST_EXISTS)
        expected.partition = index;
      return expected;
    endfunction

    // checks one response and, if it is right, makes the operation; tick is the absolute tick count
    function bit execute(request_t request, response_t actual, bit [31:0] now, longint tick, output string why);
      response_t expected = expect_response(request, now);
      int h;
      int start = mark();
      why = "";

      // a full stash depends on the walker's timing, which the model leaves out
      if (request.opcode == OP_OPEN && actual.status == ST_FULL && expected.status != ST_EXISTS &&
          expected.status != ST_FULL && actual == response_t'({ST_FULL, request.tag, 21'd0}) &&
          table_may_be_full(request.key))
        return 1;

      // stale roots leave at their own pace, so as few as the response needs have gone before it
      mark_stale_roots();
      while (journal_on && needed_exit(request, actual, expected) >= 0) begin
        void'(remove_node(needed_exit(request, actual, expected)));
        expected = expect_response(request, now);
      end

      if (actual != expected) begin
        undo(start);
        expected = expect_response(request, now);
        if (!explain)
          return 0;
        why = $sformatf("partition %0d %s: got %s, expected %s", index, request_text(request), response_text(actual),
                        response_text(expected));
        if (request.opcode == OP_OPEN && actual.status == ST_OK)
        begin
          string lower = "";
          for (int h = 0; h < actual.handle; h++)
            if (is_free(h))
              lower = {lower, $sformatf(" %0d", h)};
          why = {why, $sformatf(" (handle %0d is %s with generation %0d, %0d nodes; free below it:%s)", actual.handle,
                                open[actual.handle] ? "open" : "closed", generation[actual.handle], count[actual.handle],
                                lower == "" ? " none" : lower)};
        end
        return 0;
      end
      if (expected.status != ST_OK)
        return 1;

      h = expected.handle;
      case (request.opcode)
        OP_OPEN: begin
          note_handle(h);
          note_table(request.key);
          set_open(h, 1);
          generation[h]++;
          key_of[h] = request.key;
          table_handle[request.key] = h;
          if (request.timeout != 0)
            insert_node(h, now + request.timeout, tick + request.timeout);
          check_rule(h, "open");
        end
        OP_CLOSE: begin
          note_handle(h);
          note_table(request.key);
          table_handle.delete(request.key);
          set_open(h, 0);
          generation[h]++;
          check_rule(h, "close");
        end
        OP_REFRESH: begin
          note_handle(h);
          generation[h]++;
          if (request.timeout != 0)
            insert_node(h, now + request.timeout, tick + request.timeout);
          check_rule(h, "refresh");
        end
        default: ;
      endcase
      mark_stale_roots();
      return 1;
    endfunction

    // an event from this partition: the node must be live, and every earlier node stale
    function bit take_event(expiry_t event_word, bit [31:0] now, output string why);
      int position = -1;
      bit [31:0] deadline;
      why = "";
      foreach (heap[i])
        if (heap[i].handle == event_word.handle && heap[i].generation == event_word.generation)
          position = i;
      if (position < 0) begin
        why = $sformatf("partition %0d has no node of handle %0d generation %0d", index, event_word.handle,
                        event_word.generation);
        return 0;
      end
      if (heap[position].deadline[15:0] != event_word.deadline) begin
        why = $sformatf("partition %0d handle %0d generation %0d: deadline %0d, expected %0d", index,
                        event_word.handle, event_word.generation, event_word.deadline, heap[position].deadline[15:0]);
        return 0;
      end
      if (!live(heap[position])) begin
        why = $sformatf("partition %0d handle %0d generation %0d deadline %0d is stale (generation %0d, %s)", index,
                        event_word.handle, event_word.generation, event_word.deadline, generation[event_word.handle],
                        open[event_word.handle] ? "open" : "closed");
        return 0;
      end
      deadline = heap[position].deadline;
      if (!reached(now, deadline)) begin
        why = $sformatf("partition %0d handle %0d deadline %0d sent before it was due (now %0d)", index,
                        event_word.handle, deadline, now);
        return 0;
      end
      foreach (heap[i])
        if (earlier(heap[i].deadline, deadline) && live(heap[i])) begin
          why = $sformatf("partition %0d handle %0d deadline %0d sent while live handle %0d deadline %0d waits",
                          index, event_word.handle, deadline, heap[i].handle, heap[i].deadline);
          return 0;
        end

      // stale nodes ahead of it have left silently, earliest first
      forever begin
        int root = root_position();
        if (root < 0 || !earlier(heap[root].deadline, deadline))
          break;
        void'(remove_node(root));
      end
      foreach (heap[i])
        if (heap[i].handle == event_word.handle && heap[i].generation == event_word.generation)
          position = i;
      void'(remove_node(position));
      check_rule(event_word.handle, "pop");
      return 1;
    endfunction

    // A stale node with no live node earlier than it may be the root now, since the stale ones ahead
    // of it may have gone and equal deadlines stand in either order. The partition may drop it from
    // then on, even after an earlier insert has taken the root. No other stale node can have left.
    function void mark_stale_roots();
      int first_live = -1;
      foreach (heap[i])
        if (live(heap[i]) && (first_live < 0 || earlier(heap[i].deadline, heap[first_live].deadline)))
          first_live = i;
      foreach (heap[i])
        if (!heap[i].passed && !live(heap[i]) &&
            (first_live < 0 || !earlier(heap[first_live].deadline, heap[i].deadline))) begin
          change_t change;
          change.kind = CHANGE_MARK;
          change.position = i;
          if (journal_on)
            journal.push_back(change);
          heap[i].passed = 1;
        end
    endfunction

    // A stale node that may have left silently by now, of handle h or else any. One whose exchange is
    // open goes first, so that no handle comes free.
    function int stale_node(int h = -1);
      int found = -1;
      int rank = 0;
      foreach (heap[i])
        if (!live(heap[i]) && heap[i].passed && (h < 0 || heap[i].handle == h)) begin
          int this_rank = 1 + open[heap[i].handle];
          if (this_rank > rank) begin
            found = i;
            rank = this_rank;
          end
        end
      return found;
    endfunction

    // the stale node whose silent exit could turn the expected response into the actual one
    function int needed_exit(request_t request, response_t actual, response_t expected);
      int root = root_position();
      if (actual.status != ST_OK || actual == expected)
        return -1;
      if (request.opcode == OP_OPEN && (expected.status == ST_FULL || expected.status == ST_OK))
        return stale_node(actual.handle);
      if (request.opcode == OP_REFRESH && expected.status == ST_GEN_LIMIT) begin
        foreach (heap[i])
          if (heap[i].handle == actual.handle && heap[i].generation == 5'(generation[actual.handle] - 8))
            return live(heap[i]) || !heap[i].passed ? -1 : i;
        return -1;
      end
      if (expected.status == ST_HEAP_FULL)
        return stale_node();
      if (expected.status == ST_TOO_LATE && root >= 0 && !live(heap[root]))
        return root;
      return -1;
    endfunction

    // stale roots leave one after another, with no tick needed
    function int drop_stale();
      int total = 0;
      forever begin
        int i = stale_node();
        if (i < 0)
          break;
        void'(remove_node(i));
        total++;
      end
      return total;
    endfunction

    function bit tied_live(int position, bit [31:0] now);
      if (live(heap[position]) || reached(now, heap[position].deadline))
        return 0;
      foreach (heap[i])
        if (heap[i].deadline == heap[position].deadline && live(heap[i]))
          return 1;
      return 0;
    endfunction

    function int due_count(bit [31:0] now, bit live_only);
      int total = 0;
      foreach (heap[i])
        if (reached(now, heap[i].deadline) && (!live_only || live(heap[i])))
          total++;
      return total;
    endfunction

    // Every due node and every stale root has left, and live ones must already have been taken as events.
    // A stale root that ties with a live node not yet due may stand behind it, so it stays.
    function int drain(bit [31:0] now, output string why);
      int missed = 0;
      why = "";
      forever begin
        int i = root_position();
        if (i < 0 || live(heap[i]) && !reached(now, heap[i].deadline) || tied_live(i, now))
          break;
        if (live(heap[i])) begin
          if (missed == 0)
            why = $sformatf("partition %0d handle %0d generation %0d deadline %0d was due at %0d and sent no event",
                            index, heap[i].handle, heap[i].generation, heap[i].deadline, now);
          missed++;
        end
        void'(remove_node(i));
      end
      return missed;
    endfunction
  endclass

  // the four partitions, the tick count and the expiry merge
  class xcm_model;
    xcm_partition part [4];
    bit [31:0]    now;
    longint       ticks;
    bit           held_valid;
    expiry_t      held;
    bit [31:0]    held_deadline;
    bit [31:0]    last_deadline;
    expiry_t      last_event;
    bit           last_valid;

    function new();
      for (int q = 0; q < 4; q++)
        part[q] = new(q);
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < 4; q++) begin
        part[q].clear();
        part[q].commit();
      end
      now = 0;
      ticks = 0;
      held_valid = 0;
      last_valid = 0;
    endfunction

    function void tick();
      now++;
      ticks++;
    endfunction

    // the 32-bit deadline of an event's node, from the node still in its heap or the one the merge holds
    function bit [31:0] event_deadline(expiry_t event_word);
      xcm_partition source = part[event_word.partition];
      if (held_valid && event_word == held)
        return held_deadline;
      foreach (source.heap[i])
        if (source.heap[i].handle == event_word.handle && source.heap[i].generation == event_word.generation)
          return source.heap[i].deadline;
      return now - 32'(16'(now[15:0] - event_word.deadline));
    endfunction

    // events leave in deadline order over all partitions, ties free; the partition's own order is
    // checked where the event is placed among that partition's operations
    function bit merge_order(expiry_t event_word, output string why);
      bit [31:0] deadline = event_deadline(event_word);
      why = "";
      if (last_valid && earlier(deadline, last_deadline))
        why = $sformatf("event %08h (partition %0d deadline %0d) left after %08h (partition %0d deadline %0d)",
                        event_word, event_word.partition, deadline, last_event, last_event.partition,
                        last_deadline);
      last_deadline = deadline;
      last_event = event_word;
      last_valid = 1;
      return why == "";
    endfunction

    // the event that the merge held while the link was stalled leaves first
    function bit take_held(expiry_t event_word, output string why);
      why = "";
      if (!held_valid)
        return 0;
      held_valid = 0;
      if (event_word != held)
        why = $sformatf("event %08h left, expected the held event %08h", event_word, held);
      return 1;
    endfunction

    // with the link stalled the merge drops stale roots until it holds one live event
    function bit stall_pop();
      while (1) begin
        int best = -1;
        int position;
        for (int q = 0; q < 4; q++) begin
          int root = part[q].root_position();
          if (root >= 0 && part[q].root_due(now))
            if (best < 0 || earlier(part[q].heap[root].deadline, part[best].heap[part[best].root_position()].deadline))
              best = q;
        end
        if (best < 0 || held_valid)
          return held_valid;
        position = part[best].root_position();
        if (part[best].live(part[best].heap[position])) begin
          node_t node = part[best].heap[position];
          held = {2'(best), node.handle, node.generation, node.deadline[15:0]};
          held_deadline = node.deadline;
          held_valid = 1;
        end
        void'(part[best].remove_node(position));
      end
    endfunction

    // the heap size of partition q once the stale roots that it may drop while idle have gone
    function int settled_size(int q);
      xcm_partition other = part[q].copy();
      void'(other.drop_stale());
      return other.heap.size();
    endfunction

    function int due_count(bit live_only);
      int total = 0;
      for (int q = 0; q < 4; q++)
        total += part[q].due_count(now, live_only);
      return total;
    endfunction

    function int drain(output string why);
      int missed = 0;
      why = "";
      for (int q = 0; q < 4; q++) begin
        string reason;
        int count = part[q].drain(now, reason);
        if (count != 0 && missed == 0)
          why = reason;
        missed += count;
        part[q].commit();
      end
      return missed;
    endfunction
  endclass

endpackage
