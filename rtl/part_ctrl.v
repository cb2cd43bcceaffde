module part_ctrl (
  input             clk,
  input             rst_n,

  // request and response links
  input             req_valid,
  output            req_ready,
  input      [63:0] req_data,
  input      [1:0]  req_port,
  output            rsp_valid,
  input             rsp_ready,
  output     [31:0] rsp_data,
  output     [1:0]  rsp_port,

  // expiry side
  input      [31:0] now,
  output            root_valid,
  output            root_due,
  output     [31:0] root_deadline,
  input             pop_valid,
  output            pop_ready,
  output reg        evt_valid,
  output reg        evt_live,
  output reg [29:0] evt_data,

  // bist and status
  input             bist_start,
  output reg        bist_busy,
  output            bist_run,
  input             bist_finished,
  output            part_ready,
  output reg [9:0]  open_count,
  output reg [8:0]  heap_count,
  output reg        err_parity,
  output reg        err_walk,
  input      [1:0]  err_clear,
  output            flush,

  // key hash of the issuing operation
  output     [39:0] issue_key,
  input      [7:0]  issue_bucket0,
  input      [7:0]  issue_bucket1,

  // cuckoo table
  output            table_read,
  output            table_write,
  output     [1:0]  table_write_slot,
  output     [7:0]  table_write_bucket,
  output            table_write_valid,
  output     [39:0] table_write_key,
  output     [8:0]  table_write_handle,
  output     [4:0]  table_write_generation,
  output            table_clear,
  output     [8:0]  clear_address,
  output     [39:0] compare_key,
  input      [3:0]  slot_hit,
  input      [3:0]  slot_empty,
  input      [3:0]  slot_bad,
  input      [215:0] slot_entries,

  // stash
  output     [39:0] search_key,
  input             search_hit,
  input      [3:0]  search_index,
  input      [8:0]  search_handle,
  input      [4:0]  search_generation,
  output            stash_write,
  output     [3:0]  stash_write_index,
  output            stash_write_valid,
  output     [39:0] stash_write_key,
  output     [8:0]  stash_write_handle,
  output     [4:0]  stash_write_generation,
  input      [39:0] walker_key,
  input      [8:0]  walker_handle,
  input      [4:0]  walker_generation,
  input      [15:0] stash_valid,
  input      [4:0]  stash_count,

  // walker
  input             walker_ready,
  input      [3:0]  walker_index,
  input      [1:0]  walker_target,
  input             walker_limit,
  output            walker_issue,
  output            walker_result,
  output            walker_placed,
  output            walker_evicted,

  // free-handle map
  input      [8:0]  free_first,
  input             free_first_valid,
  input      [8:0]  free_second,
  input             free_second_valid,
  output            alloc_take,
  output            alloc_release,
  output     [8:0]  alloc_handle,

  // handle state
  output            state_read,
  output     [8:0]  state_read_handle,
  input      [15:0] state_read_word,
  output            state_write,
  output     [8:0]  state_write_handle,
  output     [15:0] state_write_word,
  output            state_clear,

  // heap
  output reg        slot_end,
  output reg        heap_clear,
  output            heap_op_valid,
  output            heap_op_pop,
  output     [29:0] heap_op_node,
  input             heap_root_valid,
  input      [29:0] heap_root_node,
  input      [8:0]  heap_node_count,
  input             heap_full,
  input             heap_pop_allowed
);

  localparam [2:0] KIND_NONE    = 3'd0;
  localparam [2:0] KIND_PROBE   = 3'd1;
  localparam [2:0] KIND_WALK    = 3'd2;
  localparam [2:0] KIND_POP     = 3'd3;
  localparam [2:0] KIND_OPEN    = 3'd4;
  localparam [2:0] KIND_LOOKUP  = 3'd5;
  localparam [2:0] KIND_CLOSE   = 3'd6;
  localparam [2:0] KIND_REFRESH = 3'd7;

  localparam [2:0] STATUS_OK        = 3'd0;
  localparam [2:0] STATUS_NOT_FOUND = 3'd1;
  localparam [2:0] STATUS_EXISTS    = 3'd2;
  localparam [2:0] STATUS_FULL      = 3'd3;
  localparam [2:0] STATUS_HEAP_FULL = 3'd4;
  localparam [2:0] STATUS_GEN_LIMIT = 3'd5;
  localparam [2:0] STATUS_TOO_LATE  = 3'd6;

  localparam [1:0] MODE_CLEAR = 2'd0;
  localparam [1:0] MODE_RUN   = 2'd1;
  localparam [1:0] MODE_DRAIN = 2'd2;
  localparam [1:0] MODE_TEST  = 2'd3;

  // mode
  reg  [1:0]  mode;
  reg  [8:0]  count_clear;
  reg         tested;

  // request register and response credits
  reg         req_full;
  reg  [63:0] req_word;
  reg  [1:0]  req_source;
  reg  [2:0]  credit_used;
  reg         last_walk;
  reg  [31:0] now_q;

  // root of the heap, captured on issue edges
  reg         root_q_valid;
  reg  [29:0] root_q;
  reg  [31:0] root_time;
  reg         root_due_q;
  reg         root_settled;
  reg  [1:0]  pop_lock;
  reg         root_checked;
  reg  [1:0]  due_lock;

  // stage a: issued, stash searched, table compared
  reg  [2:0]  a_kind;
  reg  [39:0] a_key;
  reg  [7:0]  a_bucket0;
  reg  [7:0]  a_bucket1;
  reg  [7:0]  a_tag;
  reg  [13:0] a_timeout;
  reg  [1:0]  a_port;
  reg  [3:0]  a_entry;
  reg  [8:0]  a_entry_handle;
  reg  [4:0]  a_entry_generation;
  reg  [1:0]  a_target;
  reg         a_stash_hit;
  reg  [3:0]  a_stash_index;
  reg  [8:0]  a_stash_handle;
  reg  [4:0]  a_stash_generation;

  // stage b: forwarded, then decided
  reg  [2:0]  b_kind;
  reg  [39:0] b_key;
  reg  [7:0]  b_bucket0;
  reg  [7:0]  b_bucket1;
  reg  [7:0]  b_tag;
  reg  [13:0] b_timeout;
  reg  [1:0]  b_port;
  reg  [3:0]  b_entry;
  reg  [8:0]  b_entry_handle;
  reg  [4:0]  b_entry_generation;
  reg  [1:0]  b_target;
  reg  [3:0]  b_raw_hit;
  reg  [3:0]  b_raw_empty;
  reg  [8:0]  b_raw_handle;
  reg  [4:0]  b_raw_generation;
  reg         b_stash_hit;
  reg  [3:0]  b_stash_index;
  reg  [8:0]  b_stash_handle;
  reg  [4:0]  b_stash_generation;
  reg  [39:0] b_target_key;
  reg  [8:0]  b_target_handle;
  reg  [4:0]  b_target_generation;
  reg  [8:0]  b_candidate;
  reg         b_candidate_valid;

  // forwarded view of stage b
  reg         f_found;
  reg         f_in_stash;
  reg  [1:0]  f_slot;
  reg  [3:0]  f_stash_index;
  reg  [8:0]  f_handle;
  reg  [4:0]  f_generation;
  reg         f_free_slot_valid;
  reg  [1:0]  f_free_slot;
  reg         f_stash_free_valid;
  reg  [3:0]  f_stash_free_index;
  reg         f_handle_available;
  reg  [8:0]  f_state_handle;
  reg         f_abort;
  reg  [31:0] f_deadline;
  reg  [39:0] f_evict_key;
  reg  [8:0]  f_evict_handle;
  reg  [4:0]  f_evict_generation;

  // writes of the operation one slot ahead (h0) and two slots ahead (h1)
  reg         h0_table_write;
  reg  [1:0]  h0_table_slot;
  reg  [7:0]  h0_table_bucket;
  reg         h0_table_valid;
  reg  [39:0] h0_table_key;
  reg  [8:0]  h0_table_handle;
  reg  [4:0]  h0_table_generation;
  reg         h0_stash_write;
  reg  [3:0]  h0_stash_index;
  reg         h0_stash_valid;
  reg  [39:0] h0_stash_key;
  reg  [8:0]  h0_stash_handle;
  reg  [4:0]  h0_stash_generation;
  reg         h0_state_write;
  reg  [8:0]  h0_state_handle;
  reg  [15:0] h0_state_word;
  reg         h0_free;
  reg         h0_insert;

  reg         h1_table_write;
  reg  [1:0]  h1_table_slot;
  reg  [7:0]  h1_table_bucket;
  reg         h1_table_valid;
  reg  [39:0] h1_table_key;
  reg  [8:0]  h1_table_handle;
  reg  [4:0]  h1_table_generation;
  reg         h1_stash_write;
  reg  [3:0]  h1_stash_index;
  reg         h1_stash_valid;
  reg  [39:0] h1_stash_key;
  reg  [8:0]  h1_stash_handle;
  reg  [4:0]  h1_stash_generation;
  reg         h1_state_write;
  reg  [8:0]  h1_state_handle;
  reg  [15:0] h1_state_word;

  // the heap writes its memory levels up to 17 cycles after an issue, so bist waits for that
  reg  [4:0]  heap_quiet;
  wire        heap_settled = (heap_quiet == 5'd18);

  wire running    = (mode == MODE_RUN);
  wire active     = running | (mode == MODE_DRAIN);
  wire background = running & ~bist_busy;
  wire drained    = slot_end & ~req_full & (a_kind == KIND_NONE) & (b_kind == KIND_NONE) & heap_settled;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      heap_quiet <= 5'd0;
    else if (heap_op_valid)
      heap_quiet <= 5'd0;
    else if (!heap_settled)
      heap_quiet <= heap_quiet + 5'd1;
  end

  assign flush      = (mode == MODE_CLEAR);
  assign part_ready = running & ~bist_busy;
  assign bist_run   = (mode == MODE_DRAIN) & drained;

  // phase, mode and clearing
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_end    <= 1'b0;
      mode        <= MODE_CLEAR;
      count_clear <= 9'd0;
      tested      <= 1'b0;
      bist_busy   <= 1'b0;
      heap_clear  <= 1'b0;
    end else begin
      slot_end   <= ~slot_end;
      heap_clear <= 1'b0;
      if (bist_start && !bist_busy)
        bist_busy <= 1'b1;
      case (mode)
        MODE_CLEAR: begin
          count_clear <= count_clear + 9'd1;
          if (count_clear == 9'd511) begin
            mode <= MODE_RUN;
            if (tested) begin
              tested    <= 1'b0;
              bist_busy <= 1'b0;
            end
          end
        end
        MODE_RUN: begin
          if (bist_busy)
            mode <= MODE_DRAIN;
        end
        MODE_DRAIN: begin
          if (drained)
            mode <= MODE_TEST;
        end
        default: begin
          if (bist_finished) begin
            mode        <= MODE_CLEAR;
            count_clear <= 9'd0;
            tested      <= 1'b1;
            heap_clear  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign table_clear   = flush & ~count_clear[8];
  assign state_clear   = flush;
  assign clear_address = count_clear;

  // request register
  wire accept   = req_valid & req_ready;
  wire rsp_take = rsp_valid & rsp_ready;

  // accepted only before an odd edge, so a request always issues on the edge after it
  assign req_ready = ~slot_end & running & ~bist_busy & ~req_full & (credit_used != 3'd4);

  // slot choice: pop, urgent walker move, urgent root check, request, spare root check, spare walker move
  wire issue_slot   = slot_end & active;
  wire a_may_insert = ((a_kind == KIND_OPEN) | (a_kind == KIND_REFRESH)) & (a_timeout != 14'd0);
  wire b_may_insert = ((b_kind == KIND_OPEN) | (b_kind == KIND_REFRESH)) & (b_timeout != 14'd0);
  wire walk_urgent  = background & walker_ready & (stash_count > 5'd8) & ~last_walk;
  wire walk_spare   = background & walker_ready & ~req_full;
  wire walk_first   = walk_urgent | ~req_full;

  // The merge sees a new root two cycles after it is registered here, so no pop is offered in the first slot
  // after a change. After a pop the due lock already covers that slot.
  assign pop_ready = slot_end & background & root_q_valid & root_due_q & root_settled & (pop_lock == 2'd0) &
                     ~a_may_insert;

  // A root not yet seen live is probed, and popped if stale. No insert may be ahead of the probe,
  // because an earlier deadline would take the root between the state read and the pop. Probes
  // take the slots that requests leave, and go first once the heap is half full or no handle is free.
  wire probe_wanted = background & root_q_valid & ~root_checked & (pop_lock == 2'd0) &
                      ~a_may_insert & ~b_may_insert;
  wire probe_urgent = probe_wanted & (heap_count[8] | ~free_first_valid);

  wire issue_pop   = pop_valid & pop_ready;
  wire issue_walk  = issue_slot & ~issue_pop & (walk_urgent | (walk_spare & ~probe_wanted));
  wire issue_probe = issue_slot & ~issue_pop & ~walk_urgent & (probe_urgent | probe_wanted & ~req_full);
  wire issue_req   = issue_slot & ~issue_pop & ~walk_urgent & ~probe_urgent & req_full;

  assign issue_key    = walk_first ? walker_key : req_word[39:0];
  assign table_read   = issue_slot & (req_full | (background & walker_ready));
  assign walker_issue = issue_walk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_full    <= 1'b0;
      req_word    <= 64'd0;
      req_source  <= 2'd0;
      credit_used <= 3'd0;
      last_walk   <= 1'b0;
      now_q       <= 32'd0;
    end else begin
      if (accept) begin
        req_full   <= 1'b1;
        req_word   <= req_data;
        req_source <= req_port;
      end else if (issue_req) begin
        req_full <= 1'b0;
      end
      credit_used <= credit_used + {2'd0, accept} - {2'd0, rsp_take};
      // both cycles of stage b see one value of now
      if (slot_end) begin
        last_walk <= issue_walk;
        now_q     <= now;
      end
    end
  end

  // stage a
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_kind             <= KIND_NONE;
      a_key              <= 40'd0;
      a_bucket0          <= 8'd0;
      a_bucket1          <= 8'd0;
      a_tag              <= 8'd0;
      a_timeout          <= 14'd0;
      a_port             <= 2'd0;
      a_entry            <= 4'd0;
      a_entry_handle     <= 9'd0;
      a_entry_generation <= 5'd0;
      a_target           <= 2'd0;
      a_stash_hit        <= 1'b0;
      a_stash_index      <= 4'd0;
      a_stash_handle     <= 9'd0;
      a_stash_generation <= 5'd0;
    end else if (slot_end) begin
      if (issue_pop)
        a_kind <= KIND_POP;
      else if (issue_probe)
        a_kind <= KIND_PROBE;
      else if (issue_walk)
        a_kind <= KIND_WALK;
      else if (issue_req)
        a_kind <= {1'b1, req_word[63:62]};
      else
        a_kind <= KIND_NONE;
      a_key              <= issue_key;
      a_bucket0          <= issue_bucket0;
      a_bucket1          <= issue_bucket1;
      a_tag              <= req_word[61:54];
      a_timeout          <= req_word[53:40];
      a_port             <= req_source;
      a_entry            <= walker_index;
      a_entry_handle     <= walker_handle;
      a_entry_generation <= walker_generation;
      a_target           <= walker_target;
    end else begin
      a_stash_hit        <= search_hit;
      a_stash_index      <= search_index;
      a_stash_handle     <= search_handle;
      a_stash_generation <= search_generation;
    end
  end

  assign search_key  = a_key;
  assign compare_key = a_key;

  // raw hit of the table read
  reg [1:0] raw_slot;

  always @(*) begin
    if (slot_hit[0])
      raw_slot = 2'd0;
    else if (slot_hit[1])
      raw_slot = 2'd1;
    else if (slot_hit[2])
      raw_slot = 2'd2;
    else
      raw_slot = 2'd3;
  end

  wire [53:0] raw_entry     = slot_entries[54*raw_slot +: 54];
  wire [53:0] target_entry  = slot_entries[54*a_target +: 54];
  wire        a_reads_table = a_kind[2] | (a_kind == KIND_WALK);
  wire [8:0]  raw_handle    = (|slot_hit) ? raw_entry[48:40] : a_stash_handle;

  // decision of stage b, needed by stage a in the same cycle
  wire        decide_take;

  // handle-state read. The op one slot ahead decides in this cycle whether it takes the lowest
  // free handle, so an open reads the second lowest when it does.
  wire [8:0]  candidate       = decide_take ? free_second : free_first;
  wire        candidate_valid = decide_take ? free_second_valid : free_first_valid;

  assign state_read = slot_end & ((a_kind == KIND_OPEN) | (a_kind == KIND_CLOSE) |
                                  (a_kind == KIND_REFRESH) | (a_kind == KIND_POP) | (a_kind == KIND_PROBE));
  assign state_read_handle = ((a_kind == KIND_POP) | (a_kind == KIND_PROBE)) ? root_q[13:5] :
                             (a_kind == KIND_OPEN) ? candidate : raw_handle;

  // stage b
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_kind              <= KIND_NONE;
      b_key               <= 40'd0;
      b_bucket0           <= 8'd0;
      b_bucket1           <= 8'd0;
      b_tag               <= 8'd0;
      b_timeout           <= 14'd0;
      b_port              <= 2'd0;
      b_entry             <= 4'd0;
      b_entry_handle      <= 9'd0;
      b_entry_generation  <= 5'd0;
      b_target            <= 2'd0;
      b_raw_hit           <= 4'd0;
      b_raw_empty         <= 4'd0;
      b_raw_handle        <= 9'd0;
      b_raw_generation    <= 5'd0;
      b_stash_hit         <= 1'b0;
      b_stash_index       <= 4'd0;
      b_stash_handle      <= 9'd0;
      b_stash_generation  <= 5'd0;
      b_target_key        <= 40'd0;
      b_target_handle     <= 9'd0;
      b_target_generation <= 5'd0;
      b_candidate         <= 9'd0;
      b_candidate_valid   <= 1'b0;
    end else if (slot_end) begin
      b_kind              <= a_kind;
      b_key               <= a_key;
      b_bucket0           <= a_bucket0;
      b_bucket1           <= a_bucket1;
      b_tag               <= a_tag;
      b_timeout           <= a_timeout;
      b_port              <= a_port;
      b_entry             <= a_entry;
      b_entry_handle      <= a_entry_handle;
      b_entry_generation  <= a_entry_generation;
      b_target            <= a_target;
      b_raw_hit           <= slot_hit & {4{a_reads_table}};
      b_raw_empty         <= slot_empty;
      b_raw_handle        <= raw_entry[48:40];
      b_raw_generation    <= raw_entry[53:49];
      b_stash_hit         <= a_stash_hit;
      b_stash_index       <= a_stash_index;
      b_stash_handle      <= a_stash_handle;
      b_stash_generation  <= a_stash_generation;
      b_target_key        <= target_entry[39:0];
      b_target_handle     <= target_entry[48:40];
      b_target_generation <= target_entry[53:49];
      b_candidate         <= candidate;
      b_candidate_valid   <= candidate_valid;
    end
  end

  // forwarding from the two operations ahead
  wire key_table0 = (h0_table_key == b_key);
  wire key_table1 = (h1_table_key == b_key);
  wire key_stash0 = (h0_stash_key == b_key);
  wire key_stash1 = (h1_stash_key == b_key);

  reg [3:0] over0;
  reg [3:0] over1;
  reg [3:0] hit_now;
  reg [3:0] empty_now;
  reg [7:0] slot_bucket;
  integer j;

  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      slot_bucket  = (j >= 2) ? b_bucket1 : b_bucket0;
      over0[j]     = h0_table_write & (h0_table_slot == j[1:0]) & (h0_table_bucket == slot_bucket);
      over1[j]     = h1_table_write & (h1_table_slot == j[1:0]) & (h1_table_bucket == slot_bucket);
      hit_now[j]   = over0[j] ? (h0_table_valid & key_table0) :
                     over1[j] ? (h1_table_valid & key_table1) : b_raw_hit[j];
      empty_now[j] = over0[j] ? ~h0_table_valid :
                     over1[j] ? ~h1_table_valid : b_raw_empty[j];
    end
  end

  reg [1:0] hit_slot;
  reg [1:0] free_slot;

  always @(*) begin
    if (hit_now[0])
      hit_slot = 2'd0;
    else if (hit_now[1])
      hit_slot = 2'd1;
    else if (hit_now[2])
      hit_slot = 2'd2;
    else
      hit_slot = 2'd3;
    if (empty_now[0])
      free_slot = 2'd0;
    else if (empty_now[1])
      free_slot = 2'd1;
    else if (empty_now[2])
      free_slot = 2'd2;
    else
      free_slot = 2'd3;
  end

  wire       table_found = |hit_now;
  wire [8:0] table_handle = over0[hit_slot] ? h0_table_handle :
                            over1[hit_slot] ? h1_table_handle : b_raw_handle;
  wire [4:0] table_generation = over0[hit_slot] ? h0_table_generation :
                                over1[hit_slot] ? h1_table_generation : b_raw_generation;

  wire stash_raw  = b_stash_hit &
                    ~(h0_stash_write & (h0_stash_index == b_stash_index)) &
                    ~(h1_stash_write & (h1_stash_index == b_stash_index));
  wire stash_new0 = h0_stash_write & h0_stash_valid & key_stash0;
  wire stash_new1 = h1_stash_write & h1_stash_valid & key_stash1 &
                    ~(h0_stash_write & (h0_stash_index == h1_stash_index));
  wire stash_found = stash_raw | stash_new0 | stash_new1;

  wire [3:0] stash_index_now = stash_new0 ? h0_stash_index :
                               stash_new1 ? h1_stash_index : b_stash_index;
  wire [8:0] stash_handle_now = stash_new0 ? h0_stash_handle :
                                stash_new1 ? h1_stash_handle : b_stash_handle;
  wire [4:0] stash_generation_now = stash_new0 ? h0_stash_generation :
                                    stash_new1 ? h1_stash_generation : b_stash_generation;

  wire       found_now      = table_found | stash_found;
  wire [8:0] handle_now     = table_found ? table_handle : stash_handle_now;
  wire [4:0] generation_now = table_found ? table_generation : stash_generation_now;

  // stash occupancy after the op ahead; the one before has already written
  reg [15:0] stash_view;
  reg [3:0]  stash_free_index;
  integer i;

  always @(*) begin
    for (i = 0; i < 16; i = i + 1)
      stash_view[i] = (h0_stash_write && h0_stash_index == i[3:0]) ? h0_stash_valid : stash_valid[i];
    stash_free_index = 4'd0;
    for (i = 15; i >= 0; i = i - 1)
      if (!stash_view[i])
        stash_free_index = i[3:0];
  end

  // walker entry changed by an op ahead: drop the move
  wire walk_abort = (h0_stash_write & (h0_stash_index == b_entry)) |
                    (h1_stash_write & (h1_stash_index == b_entry));

  wire [39:0] evict_key = over0[b_target] ? h0_table_key :
                          over1[b_target] ? h1_table_key : b_target_key;
  wire [8:0]  evict_handle = over0[b_target] ? h0_table_handle :
                             over1[b_target] ? h1_table_handle : b_target_handle;
  wire [4:0]  evict_generation = over0[b_target] ? h0_table_generation :
                                 over1[b_target] ? h1_table_generation : b_target_generation;

  // a handle freed by the op ahead is lower than the candidate or the only one
  wire       take_freed   = h0_free & (~b_candidate_valid | (h0_state_handle < b_candidate));
  wire [8:0] handle_new   = take_freed ? h0_state_handle : b_candidate;
  wire [8:0] state_handle = ((b_kind == KIND_POP) | (b_kind == KIND_PROBE)) ? root_q[13:5] :
                            (b_kind == KIND_OPEN) ? handle_new : handle_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_found            <= 1'b0;
      f_in_stash         <= 1'b0;
      f_slot             <= 2'd0;
      f_stash_index      <= 4'd0;
      f_handle           <= 9'd0;
      f_generation       <= 5'd0;
      f_free_slot_valid  <= 1'b0;
      f_free_slot        <= 2'd0;
      f_stash_free_valid <= 1'b0;
      f_stash_free_index <= 4'd0;
      f_handle_available <= 1'b0;
      f_state_handle     <= 9'd0;
      f_abort            <= 1'b0;
      f_deadline         <= 32'd0;
      f_evict_key        <= 40'd0;
      f_evict_handle     <= 9'd0;
      f_evict_generation <= 5'd0;
    end else if (!slot_end) begin
      f_found            <= found_now;
      f_in_stash         <= ~table_found;
      f_slot             <= hit_slot;
      f_stash_index      <= stash_index_now;
      f_handle           <= handle_now;
      f_generation       <= generation_now;
      f_free_slot_valid  <= |empty_now;
      f_free_slot        <= free_slot;
      f_stash_free_valid <= ~&stash_view;
      f_stash_free_index <= stash_free_index;
      f_handle_available <= b_candidate_valid | h0_free;
      f_state_handle     <= state_handle;
      f_abort            <= walk_abort;
      f_deadline         <= now_q + {18'd0, b_timeout};
      f_evict_key        <= evict_key;
      f_evict_handle     <= evict_handle;
      f_evict_generation <= evict_generation;
    end
  end

  // handle state, with the pending words of the two ops ahead
  wire        state_from0 = h0_state_write & (h0_state_handle == f_state_handle);
  wire        state_from1 = h1_state_write & (h1_state_handle == f_state_handle);
  wire [15:0] state_word = state_from0 ? h0_state_word :
                           state_from1 ? h1_state_word : state_read_word;
  wire        state_open       = state_word[15];
  wire [4:0]  state_generation = state_word[14:10];
  // bit k of the map: a node of generation g - k is in the heap
  wire [9:0]  state_map        = state_word[9:0];

  wire        timed            = (b_timeout != 14'd0);
  wire [4:0]  generation_next  = state_generation + 5'd1;
  wire [9:0]  map_next         = {state_map[8:0], timed};
  wire [9:0]  map_closed       = {state_map[8:0], 1'b0};
  wire        generation_limit = state_map[8];

  // popped node
  wire [4:0]  node_generation = root_q[4:0];
  wire        node_live       = state_open & (node_generation == state_generation);
  wire [4:0]  node_age        = state_generation - node_generation;
  wire [9:0]  map_less        = state_map & ~(10'd1 << node_age);

  // 32-bit time of the heap's current root, from the registered root's time or from now when there was none.
  // The signed 16-bit step is exact because every node stays within 2^15 ticks of the root.
  wire [31:0] time_base      = root_q_valid ? root_time : now_q;
  wire [15:0] root_step      = heap_root_node[29:14] - time_base[15:0];
  wire [31:0] root_time_next = time_base + {{16{root_step[15]}}, root_step};

  // due, overdue and too late against the current root
  wire [31:0] since_root   = now_q - root_time_next;
  wire        due_next     = heap_root_valid & ~since_root[31];
  wire        overdue_next = due_next & (|since_root[30:15]);
  wire [31:0] beyond_root  = f_deadline - root_time_next;
  wire        too_late     = overdue_next | (due_next & ~beyond_root[31] & (|beyond_root[30:15]));

  // decision
  reg         respond;
  reg  [2:0]  status;
  reg  [8:0]  answer_handle;
  reg  [4:0]  answer_generation;
  reg         new_table_write;
  reg  [1:0]  new_table_slot;
  reg         new_table_valid;
  reg  [39:0] new_table_key;
  reg  [8:0]  new_table_handle;
  reg  [4:0]  new_table_generation;
  reg         new_stash_write;
  reg  [3:0]  new_stash_index;
  reg         new_stash_valid;
  reg  [39:0] new_stash_key;
  reg  [8:0]  new_stash_handle;
  reg  [4:0]  new_stash_generation;
  reg         new_state_write;
  reg  [15:0] new_state_word;
  reg         insert;
  reg         pop;
  reg         take;
  reg         free;
  reg         opened;
  reg         closed;
  reg         placed;
  reg         evicted;

  always @(*) begin
    respond              = 1'b0;
    status               = STATUS_OK;
    answer_handle        = 9'd0;
    answer_generation    = 5'd0;
    new_table_write      = 1'b0;
    new_table_slot       = f_free_slot;
    new_table_valid      = 1'b1;
    new_table_key        = b_key;
    new_table_handle     = f_state_handle;
    new_table_generation = generation_next;
    new_stash_write      = 1'b0;
    new_stash_index      = f_stash_free_index;
    new_stash_valid      = 1'b1;
    new_stash_key        = b_key;
    new_stash_handle     = f_state_handle;
    new_stash_generation = generation_next;
    new_state_write      = 1'b0;
    new_state_word       = {1'b1, generation_next, map_next};
    insert               = 1'b0;
    pop                  = 1'b0;
    take                 = 1'b0;
    free                 = 1'b0;
    opened               = 1'b0;
    closed               = 1'b0;
    placed               = 1'b0;
    evicted              = 1'b0;

    case (b_kind)
      KIND_OPEN: begin
        respond = 1'b1;
        if (f_found) begin
          status            = STATUS_EXISTS;
          answer_handle     = f_handle;
          answer_generation = f_generation;
        end else if (!f_handle_available || (!f_free_slot_valid && !f_stash_free_valid)) begin
          status = STATUS_FULL;
        end else if (timed && heap_full) begin
          status = STATUS_HEAP_FULL;
        end else if (timed && too_late) begin
          status = STATUS_TOO_LATE;
        end else begin
          answer_handle     = f_state_handle;
          answer_generation = generation_next;
          take              = 1'b1;
          opened            = 1'b1;
          insert            = timed;
          new_state_write   = 1'b1;
          new_table_write   = f_free_slot_valid;
          new_stash_write   = ~f_free_slot_valid;
        end
      end

      KIND_CLOSE: begin
        respond = 1'b1;
        if (!f_found) begin
          status = STATUS_NOT_FOUND;
        end else begin
          answer_handle     = f_handle;
          answer_generation = f_generation;
          closed            = 1'b1;
          free              = (state_map == 10'd0);
          new_state_write   = 1'b1;
          new_state_word    = {1'b0, generation_next, map_closed};
          new_table_write   = ~f_in_stash;
          new_table_slot    = f_slot;
          new_table_valid   = 1'b0;
          new_stash_write   = f_in_stash;
          new_stash_index   = f_stash_index;
          new_stash_valid   = 1'b0;
        end
      end

      KIND_REFRESH: begin
        respond = 1'b1;
        if (!f_found) begin
          status = STATUS_NOT_FOUND;
        end else if (generation_limit) begin
          status = STATUS_GEN_LIMIT;
        end else if (timed && heap_full) begin
          status = STATUS_HEAP_FULL;
        end else if (timed && too_late) begin
          status = STATUS_TOO_LATE;
        end else begin
          answer_handle     = f_handle;
          answer_generation = generation_next;
          insert            = timed;
          new_state_write   = 1'b1;
          new_table_write   = ~f_in_stash;
          new_table_slot    = f_slot;
          new_stash_write   = f_in_stash;
          new_stash_index   = f_stash_index;
        end
      end

      KIND_WALK: begin
        if (!f_abort) begin
          new_table_write      = 1'b1;
          new_table_handle     = b_entry_handle;
          new_table_generation = b_entry_generation;
          new_stash_write      = 1'b1;
          new_stash_index      = b_entry;
          if (f_free_slot_valid) begin
            placed          = 1'b1;
            new_stash_valid = 1'b0;
          end else begin
            evicted              = 1'b1;
            new_table_slot       = b_target;
            new_stash_key        = f_evict_key;
            new_stash_handle     = f_evict_handle;
            new_stash_generation = f_evict_generation;
          end
        end
      end

      KIND_POP: begin
        pop             = 1'b1;
        free            = ~state_open & (map_less == 10'd0);
        new_state_write = 1'b1;
        new_state_word  = {state_open, state_generation, map_less};
      end

      KIND_PROBE: begin
        if (!node_live) begin
          pop             = 1'b1;
          free            = ~state_open & (map_less == 10'd0);
          new_state_write = 1'b1;
          new_state_word  = {state_open, state_generation, map_less};
        end
      end

      default: begin
      end
    endcase
  end

  assign decide_take = slot_end & take;

  // heap operation enters at the decision edge
  assign heap_op_valid = slot_end & (insert | pop);
  assign heap_op_pop   = pop;
  assign heap_op_node  = pop ? root_q : {f_deadline[15:0], f_state_handle, generation_next};

  assign alloc_take    = slot_end & take;
  assign alloc_release = slot_end & free;
  assign alloc_handle  = f_state_handle;

  assign walker_result  = slot_end & (b_kind == KIND_WALK);
  assign walker_placed  = placed;
  assign walker_evicted = evicted;

  // pending writes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h0_table_write      <= 1'b0;
      h0_table_slot       <= 2'd0;
      h0_table_bucket     <= 8'd0;
      h0_table_valid      <= 1'b0;
      h0_table_key        <= 40'd0;
      h0_table_handle     <= 9'd0;
      h0_table_generation <= 5'd0;
      h0_stash_write      <= 1'b0;
      h0_stash_index      <= 4'd0;
      h0_stash_valid      <= 1'b0;
      h0_stash_key        <= 40'd0;
      h0_stash_handle     <= 9'd0;
      h0_stash_generation <= 5'd0;
      h0_state_write      <= 1'b0;
      h0_state_handle     <= 9'd0;
      h0_state_word       <= 16'd0;
      h0_free             <= 1'b0;
      h0_insert           <= 1'b0;
      h1_table_write      <= 1'b0;
      h1_table_slot       <= 2'd0;
      h1_table_bucket     <= 8'd0;
      h1_table_valid      <= 1'b0;
      h1_table_key        <= 40'd0;
      h1_table_handle     <= 9'd0;
      h1_table_generation <= 5'd0;
      h1_stash_write      <= 1'b0;
      h1_stash_index      <= 4'd0;
      h1_stash_valid      <= 1'b0;
      h1_stash_key        <= 40'd0;
      h1_stash_handle     <= 9'd0;
      h1_stash_generation <= 5'd0;
      h1_state_write      <= 1'b0;
      h1_state_handle     <= 9'd0;
      h1_state_word       <= 16'd0;
    end else if (slot_end) begin
      h0_table_write      <= new_table_write;
      h0_table_slot       <= new_table_slot;
      h0_table_bucket     <= new_table_slot[1] ? b_bucket1 : b_bucket0;
      h0_table_valid      <= new_table_valid;
      h0_table_key        <= new_table_key;
      h0_table_handle     <= new_table_handle;
      h0_table_generation <= new_table_generation;
      h0_stash_write      <= new_stash_write;
      h0_stash_index      <= new_stash_index;
      h0_stash_valid      <= new_stash_valid;
      h0_stash_key        <= new_stash_key;
      h0_stash_handle     <= new_stash_handle;
      h0_stash_generation <= new_stash_generation;
      h0_state_write      <= new_state_write;
      h0_state_handle     <= f_state_handle;
      h0_state_word       <= new_state_word;
      h0_free             <= free;
      h0_insert           <= insert;
      h1_table_write      <= h0_table_write;
      h1_table_slot       <= h0_table_slot;
      h1_table_bucket     <= h0_table_bucket;
      h1_table_valid      <= h0_table_valid;
      h1_table_key        <= h0_table_key;
      h1_table_handle     <= h0_table_handle;
      h1_table_generation <= h0_table_generation;
      h1_stash_write      <= h0_stash_write;
      h1_stash_index      <= h0_stash_index;
      h1_stash_valid      <= h0_stash_valid;
      h1_stash_key        <= h0_stash_key;
      h1_stash_handle     <= h0_stash_handle;
      h1_stash_generation <= h0_stash_generation;
      h1_state_write      <= h0_state_write;
      h1_state_handle     <= h0_state_handle;
      h1_state_word       <= h0_state_word;
    end
  end

  // memory writes in the cycle after the decision
  assign table_write            = h0_table_write & ~slot_end;
  assign table_write_slot       = h0_table_slot;
  assign table_write_bucket     = h0_table_bucket;
  assign table_write_valid      = h0_table_valid;
  assign table_write_key        = h0_table_key;
  assign table_write_handle     = h0_table_handle;
  assign table_write_generation = h0_table_generation;

  assign stash_write            = h0_stash_write & ~slot_end;
  assign stash_write_index      = h0_stash_index;
  assign stash_write_valid      = h0_stash_valid;
  assign stash_write_key        = h0_stash_key;
  assign stash_write_handle     = h0_stash_handle;
  assign stash_write_generation = h0_stash_generation;

  assign state_write            = h0_state_write & ~slot_end;
  assign state_write_handle     = h0_state_handle;
  assign state_write_word       = h0_state_word;

  // responses in request order: lookups one cycle before the others
  wire        lookup_answer = ~slot_end & (b_kind == KIND_LOOKUP);
  wire [26:0] lookup_entry  = found_now ? {STATUS_OK, b_tag, handle_now, generation_now, b_port} :
                                          {STATUS_NOT_FOUND, b_tag, 9'd0, 5'd0, b_port};
  wire [26:0] decided_entry = {status, b_tag, answer_handle, answer_generation, b_port};
  wire [26:0] queue_data;

  part_rsp_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lookup_answer | (slot_end & respond)),
    .push_data (lookup_answer ? lookup_entry : decided_entry),
    .valid     (rsp_valid),
    .ready     (rsp_ready),
    .data      (queue_data)
  );

  assign rsp_data = {queue_data[26:24], queue_data[23:16], 2'b00, queue_data[15:7], queue_data[6:2], 5'd0};
  assign rsp_port = queue_data[1:0];

  // a root stays checked until it moves or its handle's generation advances; an inserted root is live
  wire root_changed = (heap_root_valid != root_q_valid) | (heap_root_node != root_q);
  wire root_touched = new_state_write & ((b_kind == KIND_CLOSE) | (b_kind == KIND_REFRESH)) &
                      ((f_state_handle == root_q[13:5]) | (f_state_handle == heap_root_node[13:5]));

  // root, its time and due
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_q_valid <= 1'b0;
      root_q       <= 30'd0;
      root_time    <= 32'd0;
      root_due_q   <= 1'b0;
      root_settled <= 1'b0;
      pop_lock     <= 2'd0;
      root_checked <= 1'b0;
      due_lock     <= 2'd0;
      heap_count   <= 9'd0;
    end else if (flush) begin
      root_q_valid <= 1'b0;
      root_q       <= 30'd0;
      root_time    <= 32'd0;
      root_due_q   <= 1'b0;
      root_settled <= 1'b0;
      pop_lock     <= 2'd0;
      root_checked <= 1'b0;
      due_lock     <= 2'd0;
      heap_count   <= 9'd0;
    end else if (slot_end) begin
      root_checked <= ((root_checked | (b_kind == KIND_PROBE) & node_live) & ~root_changed |
                       root_changed & h0_insert) & ~root_touched;
      root_q_valid <= heap_root_valid;
      root_q       <= heap_root_node;
      root_time    <= root_time_next;
      root_due_q   <= due_next;
      root_settled <= ~root_changed;
      heap_count   <= heap_node_count;
      if (issue_pop || issue_probe)
        pop_lock <= 2'd3;
      else if (pop_lock != 2'd0)
        pop_lock <= pop_lock - 2'd1;
      if (issue_pop)
        due_lock <= 2'd3;
      else if (due_lock != 2'd0)
        due_lock <= due_lock - 2'd1;
    end
  end

  assign root_valid    = root_q_valid;
  assign root_deadline = root_time;
  assign root_due      = root_due_q & (due_lock == 2'd0);

  // expiry event
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_live  <= 1'b0;
      evt_data  <= 30'd0;
    end else begin
      evt_valid <= slot_end & (b_kind == KIND_POP);
      if (slot_end && pop) begin
        evt_live <= node_live;
        evt_data <= {root_q[13:5], root_q[4:0], root_q[29:14]};
      end
    end
  end

  // counters and sticky errors
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= 10'd0;
      err_parity <= 1'b0;
      err_walk   <= 1'b0;
    end else if (flush) begin
      open_count <= 10'd0;
      err_parity <= 1'b0;
      err_walk   <= 1'b0;
    end else begin
      if (slot_end)
        open_count <= open_count + {9'd0, opened} - {9'd0, closed};
      if (slot_end && a_reads_table && (|slot_bad))
        err_parity <= 1'b1;
      else if (err_clear[0])
        err_parity <= 1'b0;
      if (walker_limit)
        err_walk <= 1'b1;
      else if (err_clear[1])
        err_walk <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && slot_end && pop) begin
      assert (heap_pop_allowed && heap_root_node == root_q)
        else $error("part_ctrl: pop of a root that moved");
      assert (node_age < 5'd10 && state_map[node_age])
        else $error("part_ctrl: popped node missing from its handle's map");
    end
  end

endmodule
