module heap_level #(
  parameter LEVEL = 1
) (
  input                       clk,
  input                       rst_n,
  input                       scan_en,
  input                       clear,
  input                       slot_end,
  input                       in_valid,
  input                       in_pop,
  input  [LEVEL-1:0]          in_position,
  input  [29:0]               in_node,
  input                       in_land,
  output reg                  out_valid,
  output reg                  out_pop,
  output [LEVEL:0]            out_position,
  output reg [29:0]           out_node,
  output reg                  out_land,
  output [(30 << LEVEL)-1:0]  nodes,
  input  [(60 << LEVEL)-1:0]  child_nodes
);

  localparam COUNT = 1 << LEVEL;
  localparam WIDTH = 8 - LEVEL;

  reg  [(2*COUNT*WIDTH)-1:0] free_counts;
  reg                        write_enable;
  reg  [LEVEL-1:0]           position;
  reg                        branch;
  reg  [29:0]                write_node;
  reg  [WIDTH-1:0]           next_count;

  wire [29:0]      here;
  wire [29:0]      left;
  wire [29:0]      right;
  wire [WIDTH-1:0] left_free;
  wire [WIDTH-1:0] right_free;
  wire             new_first;
  wire             right_first;
  wire             left_taken;
  wire             right_taken;
  wire             hole_moves;
  wire             take_right;
  wire             insert_right;
  wire [WIDTH-1:0] insert_free;
  wire [WIDTH-1:0] pop_free;

  // node on the path and the pair below it
  assign here       = nodes[in_position*30 +: 30];
  assign left       = child_nodes[in_position*60 +: 30];
  assign right      = child_nodes[in_position*60+30 +: 30];
  assign left_free  = free_counts[in_position*2*WIDTH +: WIDTH];
  assign right_free = free_counts[in_position*2*WIDTH+WIDTH +: WIDTH];

  heap_earlier u_new_first (
    .first         (in_node[29:14]),
    .second        (here[29:14]),
    .first_earlier (new_first)
  );

  heap_earlier u_right_first (
    .first         (right[29:14]),
    .second        (left[29:14]),
    .first_earlier (right_first)
  );

  // a child is empty when its whole subtree is free
  assign left_taken   = ~&left_free;
  assign right_taken  = ~&right_free;
  assign hole_moves   = left_taken | right_taken;
  assign take_right   = right_taken & (~left_taken | right_first);
  assign insert_right = ~|left_free;
  assign insert_free  = insert_right ? right_free : left_free;
  assign pop_free     = take_right ? right_free : left_free;

  // decision, registered at the end of the first cycle of the slot
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      out_valid    <= 1'b0;
    end else if (clear) begin
      write_enable <= 1'b0;
      out_valid    <= 1'b0;
    end else if (!slot_end) begin
      write_enable <= in_valid & (in_pop ? hole_moves : (in_land | new_first));
      out_valid    <= in_valid & (in_pop ? hole_moves : ~in_land);
    end
  end

  always @(posedge clk) begin
    if (!slot_end) begin
      position   <= in_position;
      branch     <= in_pop ? take_right : insert_right;
      write_node <= in_pop ? (take_right ? right : left) : in_node;
      out_pop    <= in_pop;
      out_node   <= new_first ? here : in_node;
      out_land   <= &insert_free;
      next_count <= in_pop ? pop_free + 1'b1 : insert_free - 1'b1;
    end
  end

  assign out_position = {position, branch};

  // free counts of the level below, written at the end of the slot
  // the written count is picked by a compare per field rather than a variable part-select, because Yosys writes the
  // latter out as a select at a negative offset that Verilator evaluates wrongly.
  integer field;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      free_counts <= {2*COUNT*WIDTH{1'b1}};
    else if (clear)
      free_counts <= {2*COUNT*WIDTH{1'b1}};
    else if (slot_end && out_valid)
      for (field = 0; field < 2*COUNT; field = field + 1)
        if (out_position == field)
          free_counts[field*WIDTH +: WIDTH] <= next_count;
  end

  // node registers, one clock gate each
  genvar n;
  generate
    for (n = 0; n < COUNT; n = n + 1) begin : g_node
      wire       node_clk;
      reg [29:0] node;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_end && write_enable && position == n),
        .test_enable (scan_en),
        .gclk        (node_clk)
      );

      always @(posedge node_clk)
        node <= write_node;

      assign nodes[n*30 +: 30] = node;
    end
  endgenerate

endmodule
