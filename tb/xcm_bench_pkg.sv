package xcm_bench_pkg;

  import xcm_model_pkg::*;

  localparam int SOURCE_EXPIRY = 4;
  localparam int SOURCE_CLEAR  = 5;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // xorshift, so that every simulator draws the same stimulus from one seed
  class xcm_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    int        source;
    longint    serial;
    bit        optional;
    bit        lost;
    request_t  request;
    response_t response;
    expiry_t   event_word;
    longint    accepted;
    longint    arrived;
    bit [31:0] now;
    longint    ticks;
  } entry_t;

  typedef struct {
    request_t  request;
    int        partition;
    longint    accepted;
    bit [31:0] now;
    longint    ticks;
  } sent_t;

  // matches responses to requests, and finds an order of execution in each partition that explains them
  class xcm_scoreboard;
    xcm_model model;
    sent_t    outstanding [4][$];
    entry_t   pending [4][$];
    bit       clearing [4];
    longint   clear_started [4];
    bit       hold [4];
    bit       pops_stopped;
    longint   answer_limit = 25000;
    int       trial_order [];
    int       trial_marks [];
    longint   serial;
    int       reorder_window = 32;
    int       pop_delay = 24;
    longint   last_arrival [4];
    longint   scanned_ticks [4] = '{-1, -1, -1, -1};
    bit       any_due [4];
    int       errors;
    string    first_error;
    longint   window_start;
    longint   window_end;
    longint   window_count [4];
    longint   events_taken;
    longint   status_count [8];
    longint   tick_cycle [$];

    function new(xcm_model model);
      this.model = model;
    endfunction

    function void fail(string why);
      errors++;
      if (errors == 1)
        first_error = why;
      $display("ERROR %s", why);
    endfunction

    function void accept(int port, request_t request, longint cycle);
      sent_t sent;
      sent.request = request;
      sent.partition = partition_of(request.key);
      sent.accepted = cycle;
      sent.now = model.now;
      sent.ticks = model.ticks;
      for (int i = 0; i < outstanding[port].size(); i++)
        if (outstanding[port][i].request.tag == request.tag)
          fail($sformatf("bench: port %0d reused tag %02h", port, request.tag));
      outstanding[port].push_back(sent);
    endfunction

    function int outstanding_total();
      int total = 0;
      for (int p = 0; p < 4; p++)
        total += outstanding[p].size();
      return total;
    endfunction

    function int pending_total();
      int total = 0;
      for (int q = 0; q < 4; q++)
        total += pending[q].size();
      return total;
    endfunction

    function void respond(int port, response_t response, longint cycle);
      int found = -1;
      entry_t entry;
      sent_t sent;
      for (int i = 0; i < outstanding[port].size(); i++)
        if (found < 0 && outstanding[port][i].request.tag == response.tag)
          found = i;
      if (found < 0) begin
        fail($sformatf("port %0d response %08h (%s) matches no request", port, response, response_text(response)));
        return;
      end
      sent = outstanding[port][found];
      for (int i = 0; i < found; i++)
        if (outstanding[port][i].partition == sent.partition)
          fail($sformatf("port %0d response to %s overtook %s in partition %0d", port, request_text(sent.request),
                         request_text(outstanding[port][i].request), sent.partition));
      outstanding[port].delete(found);

      if (response.status == 3'd7 || response.reserved != 0 ||
          (response.status != ST_OK && response.status != ST_EXISTS &&
           (response.partition != 0 || response.handle != 0 || response.generation != 0)) ||
          ((response.status == ST_OK || response.status == ST_EXISTS) && response.partition != sent.partition)) begin
        fail($sformatf("port %0d response word %08h to %s is malformed", port, response, request_text(sent.request)));
        return;
      end
      if (sent.request.opcode inside {OP_OPEN, OP_REFRESH} && sent.request.timeout != 0 && model.ticks != sent.ticks)
        fail($sformatf("bench: tick while %s was in flight", request_text(sent.request)));

      status_count[response.status]++;
      if (cycle >= window_start && cycle < window_end)
        window_count[sent.partition]++;
      entry.source = port;
      entry.optional = 0;
      entry.request = sent.request;
      entry.response = response;
      entry.accepted = sent.accepted;
      entry.arrived = cycle;
      entry.now = sent.now;
      entry.ticks = sent.ticks;
      entry.serial = serial++;
      pending[sent.partition].push_back(entry);
    endfunction

    function void expire(expiry_t event_word, longint cycle);
      entry_t entry;
      string  why;
      int q = event_word.partition;
      longint due = cycle - 1;
      events_taken++;
      last_arrival[q] = cycle;
      if (cycle >= window_start && cycle < window_end)
        window_count[q]++;
      if (!model.merge_order(event_word, why))
        fail(why);
      if (model.take_held(event_word, why)) begin
        if (why != "")
          fail(why);
        return;
      end
      foreach (model.part[q].heap[i])
        if (model.part[q].heap[i].handle == event_word.handle &&
            model.part[q].heap[i].generation == event_word.generation &&
            model.part[q].heap[i].due_tick >= 1 && model.part[q].heap[i].due_tick <= tick_cycle.size())
          due = tick_cycle[model.part[q].heap[i].due_tick - 1];
      // a pop leaves the merge within a few cycles while the link flows, so it is placed near its event
      entry.source = SOURCE_EXPIRY;
      entry.optional = 0;
      entry.event_word = event_word;
      entry.accepted = due > cycle - pop_delay ? due : cycle - pop_delay;
      entry.arrived = cycle;
      entry.now = model.now;
      entry.ticks = model.ticks;
      entry.serial = serial++;
      pending[q].push_back(entry);
    endfunction

    function void tick(longint cycle);
      model.tick();
      tick_cycle.push_back(cycle);
    endfunction

    // partitions restart after BIST; requests queued at the top may execute on either side
    function void start_clear(longint cycle);
      for (int q = 0; q < 4; q++) begin
        clearing[q] = 1;
        clear_started[q] = cycle;
      end
    endfunction

    function void end_clear(longint cycle);
      for (int q = 0; q < 4; q++)
        if (clearing[q]) begin
          entry_t entry;
          entry.source = SOURCE_CLEAR;
          entry.optional = 0;
          entry.accepted = clear_started[q];
          entry.arrived = cycle;
          entry.now = model.now;
          entry.ticks = model.ticks;
          entry.serial = serial++;
          pending[q].push_back(entry);
          clearing[q] = 0;
        end
    endfunction

    function bit run(int q, entry_t entry, output string why);
      case (entry.source)
        SOURCE_EXPIRY:
          return model.part[q].take_event(entry.event_word, model.now, why);
        SOURCE_CLEAR: begin
          why = "";
          model.part[q].clear_noted();
          return 1;
        end
        default:
          if (entry.lost) begin
            response_t expected = model.part[q].expect_response(entry.request, entry.now);
            return model.part[q].execute(entry.request, expected, entry.now, entry.ticks, why);
          end else
            return model.part[q].execute(entry.request, entry.response, entry.now, entry.ticks, why);
      endcase
    endfunction

    function string entry_text(entry_t entry);
      string text;
      case (entry.source)
        SOURCE_EXPIRY: text = $sformatf("event %08h", entry.event_word);
        SOURCE_CLEAR:  text = "clear";
        default:       text = $sformatf("port %0d %s -> %s", entry.source, request_text(entry.request),
                                        response_text(entry.response));
      endcase
      return $sformatf("%s%s, cycles %0d to %0d", entry.optional ? "optional " : "", text, entry.accepted, entry.arrived);
    endfunction

    // two entries whose outcomes cannot depend on their order
    function bit touches(entry_t entry, output bit [39:0] key, output bit has_key, output int handle);
      has_key = entry.source < 4;
      key = entry.request.key;
      handle = -1;
      if (entry.source == SOURCE_EXPIRY)
        handle = entry.event_word.handle;
      else if (has_key && entry.response.status inside {ST_OK, ST_EXISTS})
        handle = entry.response.handle;
      return entry.source < SOURCE_CLEAR;
    endfunction

    function bit allocates(entry_t entry);
      return entry.source < 4 && entry.request.opcode == OP_OPEN && entry.response.status inside {ST_OK, ST_FULL};
    endfunction

    function bit frees(entry_t entry);
      return entry.source == SOURCE_EXPIRY ||
             entry.source < 4 && entry.request.opcode == OP_CLOSE && entry.response.status == ST_OK;
    endfunction

    function bit reads_heap(entry_t entry);
      return entry.source < 4 && entry.request.opcode inside {OP_OPEN, OP_REFRESH} && entry.request.timeout != 0 &&
             entry.response.status inside {ST_OK, ST_HEAP_FULL, ST_TOO_LATE, ST_GEN_LIMIT};
    endfunction

    // an open or refresh may come after stale nodes have left, and a close may make the root stale
    function bit changes_heap(entry_t entry);
      return entry.source == SOURCE_EXPIRY || entry.source < 4 && entry.response.status == ST_OK &&
             entry.request.opcode inside {OP_OPEN, OP_REFRESH, OP_CLOSE};
    endfunction

    function bit independent(entry_t a, entry_t b);
      bit [39:0] key_a;
      bit [39:0] key_b;
      bit        has_a;
      bit        has_b;
      int        handle_a;
      int        handle_b;
      if (a.source == b.source || !touches(a, key_a, has_a, handle_a) || !touches(b, key_b, has_b, handle_b))
        return 0;
      if (has_a && has_b && key_a == key_b)
        return 0;
      if (handle_a >= 0 && handle_a == handle_b)
        return 0;
      if (allocates(a) && (allocates(b) || frees(b)) || allocates(b) && frees(a))
        return 0;
      if (reads_heap(a) && changes_heap(b) || reads_heap(b) && changes_heap(a))
        return 0;
      return 1;
    endfunction

    function bit eligible(ref entry_t group [$], ref bit used [], input int i);
      foreach (group[j])
        if (j != i && !used[j]) begin
          if (group[j].source == group[i].source && group[j].arrived < group[i].arrived)
            return 0;
          if (group[i].accepted >= group[j].arrived)
            return 0;
        end
      return 1;
    endfunction

    // depth-first search over the orders that the windows allow, arrival order first;
    // optional entries are placed only where a required one needs them ahead of it
    function bit search(int q, entry_t group [$], output bit placed [], output string why, input bit keep_open = 0);
      int  n = group.size();
      bit  used [] = new[n];
      int  chosen [] = new[n + 1];
      int  next_try [] = new[n + 1];
      int  marks [] = new[n + 1];
      int  depth = 0;
      int  left = 0;
      int  steps = 0;
      int  deepest = -1;
      string deepest_why = "";
      string reason;

      foreach (group[i])
        if (!group[i].optional)
          left++;
      why = "";
      placed = new[n];
      next_try[0] = 0;
      model.part[q].begin_trial();
      while (left > 0 && steps < 4000) begin
        int found = -1;
        int mark = model.part[q].mark();
        steps++;
        // of two neighbours that commute, only the order of the group is tried
        for (int i = next_try[depth]; i < n && found < 0; i++)
          if (!used[i] && !(depth > 0 && i < chosen[depth - 1] && independent(group[i], group[chosen[depth - 1]])) &&
              eligible(group, used, i)) begin
            model.part[q].explain = 0;
            if (run(q, group[i], reason))
              found = i;
            else if (depth > deepest && !group[i].optional) begin
              model.part[q].explain = 1;
              void'(run(q, group[i], reason));
              deepest = depth;
              deepest_why = reason;
            end
            model.part[q].explain = 1;
          end
        if (found >= 0) begin
          marks[depth] = mark;
          chosen[depth] = found;
          used[found] = 1;
          next_try[depth] = found + 1;
          if (!group[found].optional)
            left--;
          depth++;
          next_try[depth] = 0;
        end else begin
          if (depth == 0)
            break;
          depth--;
          model.part[q].undo(marks[depth]);
          used[chosen[depth]] = 0;
          if (!group[chosen[depth]].optional)
            left++;
        end
      end
      if (left == 0) begin
        placed = used;
        trial_order = new[depth];
        trial_marks = new[depth];
        for (int d = 0; d < depth; d++) begin
          trial_order[d] = chosen[d];
          trial_marks[d] = marks[d];
        end
        if (!keep_open)
          model.part[q].commit();
        return 1;
      end

      // report the failure seen deepest in the search
      model.part[q].undo(0);
      why = deepest_why;
      if (why == "")
        why = $sformatf("partition %0d: no order of %0d operations explains the responses", q, n);
      if (steps >= 4000)
        why = {why, " (search limit reached)"};
      model.part[q].undo(0);
      model.part[q].commit();
      foreach (group[i])
        placed[i] = !group[i].optional;
      return 0;
    endfunction

    // the earliest acceptance that an unanswered request or an unseen pop may still hold ahead
    function longint horizon(int q);
      longint limit = NEVER;
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < outstanding[p].size(); i++)
          if (outstanding[p][i].partition == q && outstanding[p][i].accepted < limit)
            limit = outstanding[p][i].accepted;
      if (clearing[q] && clear_started[q] < limit)
        limit = clear_started[q];

      // a due live node may already have popped although its event has not arrived
      if (!pops_stopped && (scanned_ticks[q] != model.ticks || any_due[q])) begin
        scanned_ticks[q] = model.ticks;
        any_due[q] = 0;
        foreach (model.part[q].heap[n])
          if (reached(model.now, model.part[q].heap[n].deadline) && model.part[q].live(model.part[q].heap[n])) begin
            bit seen = 0;
            longint due = model.part[q].heap[n].due_tick;
            for (int i = 0; i < pending[q].size(); i++)
              if (pending[q][i].source == SOURCE_EXPIRY && pending[q][i].event_word.handle == model.part[q].heap[n].handle &&
                  pending[q][i].event_word.generation == model.part[q].heap[n].generation)
                seen = 1;
            any_due[q] = 1;
            // it pops after the events of its partition that have already arrived
            if (!seen && due >= 1 && due <= tick_cycle.size()) begin
              longint popped = tick_cycle[due - 1];
              if (popped < last_arrival[q] - pop_delay)
                popped = last_arrival[q] - pop_delay;
              if (popped < limit)
                limit = popped;
            end
          end
      end
      return limit;
    endfunction

    // Requests reach a partition in the order they were taken, give or take the reorder window. The oldest
    // entry is settled once everything taken within two windows of it is answered: it is placed
    // together with its neighbours, and the order found is kept up to it.
    function void resolve(int q, longint cycle);
      longint limit;
      if (pending[q].size() == 0 || hold[q])
        return;
      limit = horizon(q);
      for (int round = 0; round < 8 && pending[q].size() != 0; round++) begin
        int     oldest = 0;
        longint first;
        int     position = -1;
        entry_t group [$];
        entry_t mandatory [$];
        bit     placed [];
        string  why;

        for (int i = 0; i < pending[q].size(); i++)
          if (pending[q][i].accepted < pending[q][oldest].accepted)
            oldest = i;
        first = pending[q][oldest].accepted;
        if (first + 2 * reorder_window > limit)
          break;
        for (int i = 0; i < pending[q].size(); i++)
          if (pending[q][i].accepted < first + 2 * reorder_window) begin
            entry_t entry = pending[q][i];
            entry.optional = entry.accepted >= first + reorder_window;
            group.push_back(entry);
          end
        group.sort(entry) with ({entry.accepted, entry.arrived});

        // the neighbours alone first; later entries only where a neighbour needs one ahead of it
        mandatory = group;
        for (int i = mandatory.size() - 1; i >= 0; i--)
          if (mandatory[i].optional)
            mandatory.delete(i);
        if (search(q, mandatory, placed, why, 1))
          group = mandatory;
        else if (!search(q, group, placed, why, 1)) begin
          fail(why);
          foreach (group[i])
            $display("  %s", entry_text(group[i]));
          pending[q].delete(oldest);
          continue;
        end
        foreach (trial_order[d])
          if (group[trial_order[d]].serial == pending[q][oldest].serial)
            position = d;
        if (position + 1 < trial_order.size())
          model.part[q].undo(trial_marks[position + 1]);
        model.part[q].commit();
        for (int d = 0; d <= position; d++)
          for (int i = pending[q].size() - 1; i >= 0; i--)
            if (pending[q][i].serial == group[trial_order[d]].serial)
              pending[q].delete(i);
      end
    endfunction

    function void resolve_all(longint cycle);
      for (int p = 0; p < 4; p++)
        if (outstanding[p].size() != 0 && cycle - outstanding[p][0].accepted > answer_limit) begin
          fail($sformatf("port %0d: no response to %s accepted in cycle %0d", p,
                         request_text(outstanding[p][0].request), outstanding[p][0].accepted));
          void'(outstanding[p].pop_front());
        end
      for (int q = 0; q < 4; q++)
        resolve(q, cycle);
    endfunction

    // a core reset loses the requests in flight; the answered ones may depend on lost ones
    function void core_reset();
      for (int q = 0; q < 4; q++) begin
        entry_t group [$];
        bit     placed [];
        string  why;
        hold[q] = 0;
        if (clearing[q])
          end_clear(NEVER - 1);
        group = pending[q];
        for (int p = 0; p < 4; p++)
          for (int i = 0; i < outstanding[p].size(); i++)
            if (outstanding[p][i].partition == q) begin
              entry_t entry;
              entry.source = p;
              entry.optional = 1;
              entry.lost = 1;
              entry.request = outstanding[p][i].request;
              entry.accepted = outstanding[p][i].accepted;
              entry.arrived = NEVER;
              entry.now = outstanding[p][i].now;
              entry.ticks = outstanding[p][i].ticks;
              group.push_back(entry);
            end
        if (pending[q].size() != 0 && !search(q, group, placed, why))
          fail($sformatf("before the reset: %s", why));
        pending[q].delete();
        clearing[q] = 0;
      end
      for (int p = 0; p < 4; p++)
        outstanding[p].delete();
      model.reset();
      tick_cycle.delete();
    endfunction
  endclass

endpackage
