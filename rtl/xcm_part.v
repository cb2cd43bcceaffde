module xcm_part #(
  parameter EXCHANGES = 256
) (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [5:0]  scan_in,
  output [5:0]  scan_out,
  input         req_valid,
  output        req_ready,
  input  [63:0] req_data,
  input  [1:0]  req_port,
  output        rsp_valid,
  input         rsp_ready,
  output [31:0] rsp_data,
  output [1:0]  rsp_port,
  input  [31:0] now,
  output        root_valid,
  output        root_due,
  output [31:0] root_deadline,
  input         pop_valid,
  output        pop_ready,
  output        evt_valid,
  output        evt_live,
  output [29:0] evt_data,
  input         bist_start,
  output        bist_busy,
  output        bist_done,
  output [6:0]  bist_fail,
  output        part_ready,
  output [9:0]  open_count,
  output [8:0]  heap_count,
  output [4:0]  stash_count,
  output        err_parity,
  output        err_walk,
  input  [1:0]  err_clear
);

  // scan chains are stitched in the layout
  assign scan_out = 6'd0;

  // handle-state memory deep enough for every handle
  localparam STATE_DEPTH = (EXCHANGES <= 256) ? 256 : 512;

  wire         flush;
  wire         slot_end;

  // hash
  wire [39:0]  issue_key;
  wire [7:0]   issue_bucket0;
  wire [7:0]   issue_bucket1;

  // table
  wire         table_read;
  wire         table_write;
  wire [1:0]   table_write_slot;
  wire [7:0]   table_write_bucket;
  wire         table_write_valid;
  wire [39:0]  table_write_key;
  wire [8:0]   table_write_handle;
  wire [4:0]   table_write_generation;
  wire         table_clear;
  wire [8:0]   clear_address;
  wire [39:0]  compare_key;
  wire [3:0]   slot_hit;
  wire [3:0]   slot_empty;
  wire [3:0]   slot_bad;
  wire [215:0] slot_entries;

  // stash
  wire [39:0]  search_key;
  wire         search_hit;
  wire [3:0]   search_index;
  wire [8:0]   search_handle;
  wire [4:0]   search_generation;
  wire         stash_write;
  wire [3:0]   stash_write_index;
  wire         stash_write_valid;
  wire [39:0]  stash_write_key;
  wire [8:0]   stash_write_handle;
  wire [4:0]   stash_write_generation;
  wire [39:0]  walker_key;
  wire [8:0]   walker_handle;
  wire [4:0]   walker_generation;
  wire [15:0]  stash_valid;

  // walker
  wire         walker_ready;
  wire [3:0]   walker_index;
  wire [1:0]   walker_target;
  wire         walker_limit;
  wire         walker_issue;
  wire         walker_result;
  wire         walker_placed;
  wire         walker_evicted;

  // free-handle map
  wire [8:0]   free_first;
  wire         free_first_valid;
  wire [8:0]   free_second;
  wire         free_second_valid;
  wire         alloc_take;
  wire         alloc_release;
  wire [8:0]   alloc_handle;

  // handle state
  wire         state_read;
  wire [8:0]   state_read_handle;
  wire [15:0]  state_read_word;
  wire         state_write;
  wire [8:0]   state_write_handle;
  wire [15:0]  state_write_word;
  wire         state_clear;

  // heap
  wire         heap_clear;
  wire         heap_op_valid;
  wire         heap_op_pop;
  wire [29:0]  heap_op_node;
  wire         heap_root_valid;
  wire [29:0]  heap_root_node;
  wire [8:0]   heap_node_count;
  wire         heap_full;
  wire         heap_pop_allowed;

  // memory bist
  wire         bist_run;
  wire         bist_finished;
  wire         bist_en;
  wire [6:0]   bist_men;
  wire         bist_wen;
  wire         bist_ren;
  wire [8:0]   bist_addr;
  wire [63:0]  bist_din;
  wire [255:0] table_bist_dout;
  wire [15:0]  state_bist_dout;
  wire [63:0]  heap_bist_dout_l7;
  wire [63:0]  heap_bist_dout_l8;

  part_ctrl u_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .req_valid              (req_valid),
    .req_ready              (req_ready),
    .req_data               (req_data),
    .req_port               (req_port),
    .rsp_valid              (rsp_valid),
    .rsp_ready              (rsp_ready),
    .rsp_data               (rsp_data),
    .rsp_port               (rsp_port),
    .now                    (now),
    .root_valid             (root_valid),
    .root_due               (root_due),
    .root_deadline          (root_deadline),
    .pop_valid              (pop_valid),
    .pop_ready              (pop_ready),
    .evt_valid              (evt_valid),
    .evt_live               (evt_live),
    .evt_data               (evt_data),
    .bist_start             (bist_start),
    .bist_busy              (bist_busy),
    .bist_run               (bist_run),
    .bist_finished          (bist_finished),
    .part_ready             (part_ready),
    .open_count             (open_count),
    .heap_count             (heap_count),
    .err_parity             (err_parity),
    .err_walk               (err_walk),
    .err_clear              (err_clear),
    .flush                  (flush),
    .issue_key              (issue_key),
    .issue_bucket0          (issue_bucket0),
    .issue_bucket1          (issue_bucket1),
    .table_read             (table_read),
    .table_write            (table_write),
    .table_write_slot       (table_write_slot),
    .table_write_bucket     (table_write_bucket),
    .table_write_valid      (table_write_valid),
    .table_write_key        (table_write_key),
    .table_write_handle     (table_write_handle),
    .table_write_generation (table_write_generation),
    .table_clear            (table_clear),
    .clear_address          (clear_address),
    .compare_key            (compare_key),
    .slot_hit               (slot_hit),
    .slot_empty             (slot_empty),
    .slot_bad               (slot_bad),
    .slot_entries           (slot_entries),
    .search_key             (search_key),
    .search_hit             (search_hit),
    .search_index           (search_index),
    .search_handle          (search_handle),
    .search_generation      (search_generation),
    .stash_write            (stash_write),
    .stash_write_index      (stash_write_index),
    .stash_write_valid      (stash_write_valid),
    .stash_write_key        (stash_write_key),
    .stash_write_handle     (stash_write_handle),
    .stash_write_generation (stash_write_generation),
    .walker_key             (walker_key),
    .walker_handle          (walker_handle),
    .walker_generation      (walker_generation),
    .stash_valid            (stash_valid),
    .stash_count            (stash_count),
    .walker_ready           (walker_ready),
    .walker_index           (walker_index),
    .walker_target          (walker_target),
    .walker_limit           (walker_limit),
    .walker_issue           (walker_issue),
    .walker_result          (walker_result),
    .walker_placed          (walker_placed),
    .walker_evicted         (walker_evicted),
    .free_first             (free_first),
    .free_first_valid       (free_first_valid),
    .free_second            (free_second),
    .free_second_valid      (free_second_valid),
    .alloc_take             (alloc_take),
    .alloc_release          (alloc_release),
    .alloc_handle           (alloc_handle),
    .state_read             (state_read),
    .state_read_handle      (state_read_handle),
    .state_read_word        (state_read_word),
    .state_write            (state_write),
    .state_write_handle     (state_write_handle),
    .state_write_word       (state_write_word),
    .state_clear            (state_clear),
    .slot_end               (slot_end),
    .heap_clear             (heap_clear),
    .heap_op_valid          (heap_op_valid),
    .heap_op_pop            (heap_op_pop),
    .heap_op_node           (heap_op_node),
    .heap_root_valid        (heap_root_valid),
    .heap_root_node         (heap_root_node),
    .heap_node_count        (heap_node_count),
    .heap_full              (heap_full),
    .heap_pop_allowed       (heap_pop_allowed)
  );

  part_hash u_hash (
    .key     (issue_key),
    .bucket0 (issue_bucket0),
    .bucket1 (issue_bucket1)
  );

  cuckoo_table u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_enable      (table_read),
    .read_bucket0     (issue_bucket0),
    .read_bucket1     (issue_bucket1),
    .write_enable     (table_write),
    .write_slot       (table_write_slot),
    .write_bucket     (table_write_bucket),
    .write_valid      (table_write_valid),
    .write_key        (table_write_key),
    .write_handle     (table_write_handle),
    .write_generation (table_write_generation),
    .clear_enable     (table_clear),
    .clear_bucket     (clear_address[7:0]),
    .compare_key      (compare_key),
    .slot_hit         (slot_hit),
    .slot_empty       (slot_empty),
    .slot_bad         (slot_bad),
    .slot_entries     (slot_entries),
    .bist_en          (bist_en),
    .bist_men         (bist_men[3:0]),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr[7:0]),
    .bist_din         (bist_din),
    .bist_dout        (table_bist_dout)
  );

  cuckoo_stash u_stash (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .search_key        (search_key),
    .search_hit        (search_hit),
    .search_index      (search_index),
    .search_handle     (search_handle),
    .search_generation (search_generation),
    .write_enable      (stash_write),
    .write_index       (stash_write_index),
    .write_valid       (stash_write_valid),
    .write_key         (stash_write_key),
    .write_handle      (stash_write_handle),
    .write_generation  (stash_write_generation),
    .read_index        (walker_index),
    .read_key          (walker_key),
    .read_handle       (walker_handle),
    .read_generation   (walker_generation),
    .valid             (stash_valid),
    .count             (stash_count)
  );

  cuckoo_walker u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .stash_valid    (stash_valid),
    .issue          (walker_issue),
    .result_valid   (walker_result),
    .result_placed  (walker_placed),
    .result_evicted (walker_evicted),
    .ready          (walker_ready),
    .entry_index    (walker_index),
    .target_slot    (walker_target),
    .walk_limit     (walker_limit)
  );

  handle_alloc #(
    .EXCHANGES (EXCHANGES)
  ) u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .take         (alloc_take),
    .give_back    (alloc_release),
    .handle       (alloc_handle),
    .first        (free_first),
    .first_valid  (free_first_valid),
    .second       (free_second),
    .second_valid (free_second_valid)
  );

  handle_state #(
    .DEPTH (STATE_DEPTH)
  ) u_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (state_read),
    .read_handle  (state_read_handle),
    .read_word    (state_read_word),
    .write_enable (state_write),
    .write_handle (state_write_handle),
    .write_word   (state_write_word),
    .clear_enable (state_clear),
    .clear_handle (clear_address),
    .bist_en      (bist_en),
    .bist_men     (bist_men[4]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din[15:0]),
    .bist_dout    (state_bist_dout)
  );

  timer_heap u_heap (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (heap_clear),
    .slot_end     (slot_end),
    .op_valid     (heap_op_valid),
    .op_pop       (heap_op_pop),
    .op_node      (heap_op_node),
    .root_valid   (heap_root_valid),
    .root_node    (heap_root_node),
    .node_count   (heap_node_count),
    .full         (heap_full),
    .pop_allowed  (heap_pop_allowed),
    .bist_en      (bist_en),
    .bist_men     (bist_men[6:5]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_dout_l7 (heap_bist_dout_l7),
    .bist_dout_l8 (heap_bist_dout_l8)
  );

  part_bist #(
    .STATE_DEPTH (STATE_DEPTH)
  ) u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_run),
    .finished  (bist_finished),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout0     (table_bist_dout[63:0]),
    .dout1     (table_bist_dout[127:64]),
    .dout2     (table_bist_dout[191:128]),
    .dout3     (table_bist_dout[255:192]),
    .dout4     (state_bist_dout),
    .dout5     (heap_bist_dout_l7),
    .dout6     (heap_bist_dout_l8)
  );

endmodule
