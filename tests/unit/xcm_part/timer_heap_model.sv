// test model of the timer_heap interface, used until the heap's own rtl exists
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

  reg [29:0] nodes [0:510];
  reg [8:0]  count;
  reg [8:0]  root_index;
  reg        previous_op;

  function automatic bit earlier(input [15:0] a, input [15:0] b);
    reg [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction

  function automatic [8:0] find_root(input [8:0] n);
    reg [8:0] best;
    best = 9'd0;
    for (int k = 1; k < n; k++)
      if (earlier(nodes[k][29:14], nodes[best][29:14]))
        best = k[8:0];
    return best;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= 9'd0;
      root_index  <= 9'd0;
      previous_op <= 1'b0;
    end else if (clear) begin
      count       <= 9'd0;
      root_index  <= 9'd0;
      previous_op <= 1'b0;
    end else if (slot_end) begin
      previous_op <= op_valid;
      if (op_valid) begin
        automatic reg [8:0] n = count;
        if (op_pop) begin
          assert (pop_allowed) else $error("timer_heap: pop while not allowed");
          nodes[root_index] = nodes[n - 9'd1];
          n = n - 9'd1;
        end else begin
          assert (!full) else $error("timer_heap: insert into a full heap");
          nodes[n] = op_node;
          n = n + 9'd1;
        end
        count      <= n;
        root_index <= find_root(n);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && op_valid)
      assert (slot_end) else $error("timer_heap: operation outside slot end");
  end

  assign root_valid  = (count != 9'd0);
  assign root_node   = nodes[root_index];
  assign node_count  = count;
  assign full        = (count == 9'd511);
  assign pop_allowed = root_valid && !previous_op;

  // the two memories, reached by bist only
  sram_64x64 u_level7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (6'd0),
    .din       (64'd0),
    .bm        ({64{1'b1}}),
    .dout      (),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}}),
    .bist_dout (bist_dout_l7)
  );

  sram_256x64 u_level8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (8'd0),
    .din       (64'd0),
    .bm        ({64{1'b1}}),
    .dout      (),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}}),
    .bist_dout (bist_dout_l8)
  );

endmodule
