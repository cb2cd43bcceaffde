module heap_level6 (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              clear,
  input              slot_end,
  input              in_valid,
  input              in_pop,
  input  [5:0]       in_position,
  input  [29:0]      in_node,
  input              in_land,
  output [1919:0]    nodes,
  input  [127:0]     occupied7,
  input  [255:0]     occupied8,
  output             read7_enable,
  output [5:0]       read7_address,
  input  [63:0]      read7_word,
  output             read8_enable,
  output [6:0]       read8_address,
  output reg         out_valid,
  output reg         out_pop,
  output reg [6:0]   out_position,
  output reg [29:0]  out_node
);

  reg        stage_valid;
  reg        stage_pop;
  reg        write_enable;
  reg        descend;
  reg  [5:0] position;
  reg        branch;
  reg [29:0] write_node;
  reg [29:0] descend_node;

  wire [29:0] here;
  wire        new_first;
  wire [1:0]  below;
  wire        ahead_left;
  wire        left_room;
  wire [29:0] left;
  wire [29:0] right;
  wire [1:0]  taken;
  wire        right_first;
  wire        hole_moves;
  wire        take_right;
  wire        node_write;
  wire [29:0] node_data;

  // insert: node on the path
  assign here = nodes[in_position*30 +: 30];

  heap_earlier u_new_first (
    .first         (in_node[29:14]),
    .second        (here[29:14]),
    .first_earlier (new_first)
  );

  // room below the left child at level 7; the op one slot ahead is at level 7
  // now and changes its occupancy bits only at the end of this slot, so its
  // effect on that subtree is counted here
  assign below      = occupied8[in_position*4 +: 2];
  assign ahead_left = out_valid && out_position == {in_position, 1'b0};
  assign left_room  = ahead_left ? (out_pop | ~|below) : ~&below;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      write_enable <= 1'b0;
      descend      <= 1'b0;
    end else if (clear) begin
      stage_valid  <= 1'b0;
      write_enable <= 1'b0;
      descend      <= 1'b0;
    end else if (!slot_end) begin
      stage_valid  <= in_valid;
      write_enable <= in_valid & ~in_pop & (in_land | new_first);
      descend      <= in_valid & ~in_pop & ~in_land;
    end
  end

  always @(posedge clk) begin
    if (!slot_end) begin
      stage_pop    <= in_pop;
      position     <= in_position;
      branch       <= ~left_room;
      write_node   <= in_node;
      descend_node <= new_first ? here : in_node;
    end
  end

  // level 7 reads: a pop's pair while it is at level 5, an insert's word now
  assign read7_enable  = (in_valid & in_pop) | descend;
  assign read7_address = (in_valid & in_pop) ? in_position : position;

  // pop: sibling compare from the level 7 read register
  assign left  = read7_word[31:2];
  assign right = read7_word[63:34];
  assign taken = occupied7[position*2 +: 2];

  heap_earlier u_right_first (
    .first         (right[29:14]),
    .second        (left[29:14]),
    .first_earlier (right_first)
  );

  assign hole_moves    = |taken;
  assign take_right    = taken[1] & (~taken[0] | right_first);
  assign read8_enable  = stage_valid & stage_pop & hole_moves;
  assign read8_address = {position, take_right};

  // write at the end of the slot
  assign node_write = stage_valid & (stage_pop ? hole_moves : write_enable);
  assign node_data  = stage_pop ? (take_right ? right : left) : write_node;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (clear)
      out_valid <= 1'b0;
    else if (slot_end)
      out_valid <= stage_valid & (stage_pop ? hole_moves : descend);
  end

  always @(posedge clk) begin
    if (slot_end) begin
      out_pop      <= stage_pop;
      out_position <= {position, stage_pop ? take_right : branch};
      out_node     <= descend_node;
    end
  end

  // node registers, one clock gate each
  genvar n;
  generate
    for (n = 0; n < 64; n = n + 1) begin : g_node
      wire       node_clk;
      reg [29:0] node;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_end && node_write && position == n),
        .test_enable (scan_en),
        .gclk        (node_clk)
      );

      always @(posedge node_clk)
        node <= node_data;

      assign nodes[n*30 +: 30] = node;
    end
  endgenerate

endmodule
