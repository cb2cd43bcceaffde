module timer_heap (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         clear,
  input         slot_end,
  input         op_valid,
  input         op_pop,
  input  [29:0] op_node,
  output        root_valid,
  output [29:0] root_node,
  output [8:0]  node_count,
  output        full,
  output        pop_allowed,
  input         bist_en,
  input  [1:0]  bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [63:0] bist_din,
  output [63:0] bist_dout_l7,
  output [63:0] bist_dout_l8
);

  reg  [8:0]  free_root;
  reg         issued;
  reg         op_pop_q;
  reg  [29:0] op_node_q;
  reg         root_empty;
  reg  [15:0] free_top;
  reg         valid0;
  reg         pop0;
  reg         branch0;
  reg  [29:0] node0;
  reg         land0;
  reg  [7:0]  next_count0;
  reg  [29:0] root;

  wire        root_clk;
  wire [59:0] nodes1;
  wire [119:0] nodes2;
  wire [239:0] nodes3;
  wire [479:0] nodes4;
  wire [959:0] nodes5;
  wire [1919:0] nodes6;
  wire        new_first;
  wire        right_first;
  wire        left_taken;
  wire        right_taken;
  wire        hole_moves;
  wire        take_right;
  wire        insert_right;
  wire [7:0]  insert_free;
  wire [7:0]  pop_free;
  wire        write_root;

  wire        valid1;
  wire        pop1;
  wire [1:0]  position1;
  wire [29:0] node1;
  wire        land1;
  wire        valid2;
  wire        pop2;
  wire [2:0]  position2;
  wire [29:0] node2;
  wire        land2;
  wire        valid3;
  wire        pop3;
  wire [3:0]  position3;
  wire [29:0] node3;
  wire        land3;
  wire        valid4;
  wire        pop4;
  wire [4:0]  position4;
  wire [29:0] node4;
  wire        land4;
  wire        valid5;
  wire        pop5;
  wire [5:0]  position5;
  wire [29:0] node5;
  wire        land5;
  wire        valid6;
  wire        pop6;
  wire [6:0]  position6;
  wire [29:0] node6;
  wire [127:0] occupied7;
  wire [255:0] occupied8;
  wire        read7_enable;
  wire [5:0]  read7_address;
  wire [63:0] read7_word;
  wire        read8_enable;
  wire [6:0]  read8_address;

  // issue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_root <= 9'h1ff;
      issued    <= 1'b0;
    end else if (clear) begin
      free_root <= 9'h1ff;
      issued    <= 1'b0;
    end else if (slot_end) begin
      issued <= op_valid;
      if (op_valid)
        free_root <= op_pop ? free_root + 1'b1 : free_root - 1'b1;
    end
  end

  always @(posedge clk) begin
    if (slot_end) begin
      op_pop_q   <= op_pop;
      op_node_q  <= op_node;
      root_empty <= &free_root;
    end
  end

  assign root_valid  = ~&free_root;
  assign node_count  = ~free_root;
  assign full        = ~|free_root;
  assign pop_allowed = root_valid & ~issued;

  // level 0, written one cycle after the issue edge
  heap_earlier u_new_first (
    .first         (op_node_q[29:14]),
    .second        (root[29:14]),
    .first_earlier (new_first)
  );

  heap_earlier u_right_first (
    .first         (nodes1[59:44]),
    .second        (nodes1[29:14]),
    .first_earlier (right_first)
  );

  assign left_taken   = ~&free_top[7:0];
  assign right_taken  = ~&free_top[15:8];
  assign hole_moves   = left_taken | right_taken;
  assign take_right   = right_taken & (~left_taken | right_first);
  assign insert_right = ~|free_top[7:0];
  assign insert_free  = insert_right ? free_top[15:8] : free_top[7:0];
  assign pop_free     = take_right ? free_top[15:8] : free_top[7:0];
  assign write_root   = issued & (op_pop_q ? hole_moves : (root_empty | new_first));

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (~slot_end & write_root),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  always @(posedge root_clk) begin
    if (op_pop_q)
      root <= take_right ? nodes1[59:30] : nodes1[29:0];
    else
      root <= op_node_q;
  end

  assign root_node = root;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid0 <= 1'b0;
    else if (clear)
      valid0 <= 1'b0;
    else if (!slot_end)
      valid0 <= issued & (op_pop_q ? hole_moves : ~root_empty);
  end

  always @(posedge clk) begin
    if (!slot_end) begin
      pop0        <= op_pop_q;
      branch0     <= op_pop_q ? take_right : insert_right;
      node0       <= new_first ? root : op_node_q;
      land0       <= &insert_free;
      next_count0 <= op_pop_q ? pop_free + 1'b1 : insert_free - 1'b1;
    end
  end

  // free counts of the two subtrees below the root
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      free_top <= 16'hffff;
    else if (clear)
      free_top <= 16'hffff;
    else if (slot_end && valid0 && branch0)
      free_top[15:8] <= next_count0;
    else if (slot_end && valid0)
      free_top[7:0] <= next_count0;
  end

  // levels 1 to 5 in flops
  heap_level #(.LEVEL(1)) u_level1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .slot_end     (slot_end),
    .in_valid     (valid0),
    .in_pop       (pop0),
    .in_position  (branch0),
    .in_node      (node0),
    .in_land      (land0),
    .out_valid    (valid1),
    .out_pop      (pop1),
    .out_position (position1),
    .out_node     (node1),
    .out_land     (land1),
    .nodes        (nodes1),
    .child_nodes  (nodes2)
  );

  heap_level #(.LEVEL(2)) u_level2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .slot_end     (slot_end),
    .in_valid     (valid1),
    .in_pop       (pop1),
    .in_position  (position1),
    .in_node      (node1),
    .in_land      (land1),
    .out_valid    (valid2),
    .out_pop      (pop2),
    .out_position (position2),
    .out_node     (node2),
    .out_land     (land2),
    .nodes        (nodes2),
    .child_nodes  (nodes3)
  );

  heap_level #(.LEVEL(3)) u_level3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .slot_end     (slot_end),
    .in_valid     (valid2),
    .in_pop       (pop2),
    .in_position  (position2),
    .in_node      (node2),
    .in_land      (land2),
    .out_valid    (valid3),
    .out_pop      (pop3),
    .out_position (position3),
    .out_node     (node3),
    .out_land     (land3),
    .nodes        (nodes3),
    .child_nodes  (nodes4)
  );

  heap_level #(.LEVEL(4)) u_level4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .slot_end     (slot_end),
    .in_valid     (valid3),
    .in_pop       (pop3),
    .in_position  (position3),
    .in_node      (node3),
    .in_land      (land3),
    .out_valid    (valid4),
    .out_pop      (pop4),
    .out_position (position4),
    .out_node     (node4),
    .out_land     (land4),
    .nodes        (nodes4),
    .child_nodes  (nodes5)
  );

  heap_level #(.LEVEL(5)) u_level5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .slot_end     (slot_end),
    .in_valid     (valid4),
    .in_pop       (pop4),
    .in_position  (position4),
    .in_node      (node4),
    .in_land      (land4),
    .out_valid    (valid5),
    .out_pop      (pop5),
    .out_position (position5),
    .out_node     (node5),
    .out_land     (land5),
    .nodes        (nodes5),
    .child_nodes  (nodes6)
  );

  // level 6 in flops, its pairs below in the level 7 memory
  heap_level6 u_level6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .slot_end      (slot_end),
    .in_valid      (valid5),
    .in_pop        (pop5),
    .in_position   (position5),
    .in_node       (node5),
    .in_land       (land5),
    .nodes         (nodes6),
    .occupied7     (occupied7),
    .occupied8     (occupied8),
    .read7_enable  (read7_enable),
    .read7_address (read7_address),
    .read7_word    (read7_word),
    .read8_enable  (read8_enable),
    .read8_address (read8_address),
    .out_valid     (valid6),
    .out_pop       (pop6),
    .out_position  (position6),
    .out_node      (node6)
  );

  // levels 7 and 8 in memory
  heap_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .slot_end       (slot_end),
    .read7_enable   (read7_enable),
    .read7_address  (read7_address),
    .read7_word     (read7_word),
    .read8_enable   (read8_enable),
    .read8_address  (read8_address),
    .stage_valid    (valid6),
    .stage_pop      (pop6),
    .stage_position (position6),
    .stage_node     (node6),
    .occupied7      (occupied7),
    .occupied8      (occupied8),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout_l7   (bist_dout_l7),
    .bist_dout_l8   (bist_dout_l8)
  );

  // usage rules of the issuing side
  always @(posedge clk) begin
    if (rst_n && op_valid)
      assert (slot_end)
        else $error("timer_heap: operation issued outside an issue edge");
    if (rst_n && slot_end && op_valid && op_pop)
      assert (pop_allowed)
        else $error("timer_heap: pop issued while not allowed");
    if (rst_n && slot_end && op_valid && !op_pop)
      assert (!full)
        else $error("timer_heap: insert issued into a full heap");
  end

endmodule
