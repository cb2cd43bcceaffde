module heap_memory (
  input              clk,
  input              rst_n,
  input              clear,
  input              slot_end,
  input              read7_enable,
  input  [5:0]       read7_address,
  output [63:0]      read7_word,
  input              read8_enable,
  input  [6:0]       read8_address,
  input              stage_valid,
  input              stage_pop,
  input  [6:0]       stage_position,
  input  [29:0]      stage_node,
  output reg [127:0] occupied7,
  output reg [255:0] occupied8,
  input              bist_en,
  input  [1:0]       bist_men,
  input              bist_wen,
  input              bist_ren,
  input  [8:0]       bist_addr,
  input  [63:0]      bist_din,
  output [63:0]      bist_dout_l7,
  output [63:0]      bist_dout_l8
);

  reg  [5:0]  read7_address_q;
  reg         write7_valid;
  reg  [5:0]  write7_address;
  reg         write7_half;
  reg  [29:0] write7_node;
  reg         write8_valid;
  reg  [6:0]  write8_address;
  reg         write8_half;
  reg  [29:0] write8_node;

  wire [63:0] dout7;
  wire [63:0] dout8;
  wire        pending;
  wire [29:0] here;
  wire        land;
  wire        new_first;
  wire        lower_right;
  wire [29:0] left;
  wire [29:0] right;
  wire [1:0]  taken;
  wire        right_first;
  wire        hole_moves;
  wire        take_right;
  wire        insert;
  wire        pop;
  wire        reading7;
  wire        writing7;
  wire        reading8;
  wire        writing8;

  // a word read on an even edge misses the write made on the next odd edge;
  // that write is still in the write register while the read data is used
  always @(posedge clk) begin
    if (slot_end)
      read7_address_q <= read7_address;
  end

  assign pending = write7_valid && write7_address == read7_address_q;

  assign read7_word[31:0]  = (pending && !write7_half) ? {write7_node, 2'b00} : dout7[31:0];
  assign read7_word[63:32] = (pending && write7_half) ? {write7_node, 2'b00} : dout7[63:32];

  // level 7: insert compares with the node on its path
  assign insert      = stage_valid & ~stage_pop;
  assign here        = stage_position[0] ? read7_word[63:34] : read7_word[31:2];
  assign land        = ~occupied7[stage_position];
  assign lower_right = occupied8[{stage_position, 1'b0}];

  heap_earlier u_new_first (
    .first         (stage_node[29:14]),
    .second        (here[29:14]),
    .first_earlier (new_first)
  );

  // level 7: pop compares the pair below the hole
  assign pop   = stage_valid & stage_pop;
  assign left  = dout8[31:2];
  assign right = dout8[63:34];
  assign taken = occupied8[stage_position*2 +: 2];

  heap_earlier u_right_first (
    .first         (right[29:14]),
    .second        (left[29:14]),
    .first_earlier (right_first)
  );

  assign hole_moves = |taken;
  assign take_right = taken[1] & (~taken[0] | right_first);

  // writes, registered at the end of the slot
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write7_valid <= 1'b0;
      write8_valid <= 1'b0;
    end else if (clear) begin
      write7_valid <= 1'b0;
      write8_valid <= 1'b0;
    end else if (slot_end) begin
      write7_valid <= (insert & (land | new_first)) | (pop & hole_moves);
      write8_valid <= insert & ~land;
    end
  end

  always @(posedge clk) begin
    if (slot_end) begin
      write7_address <= stage_position[6:1];
      write7_half    <= stage_position[0];
      write7_node    <= stage_pop ? (take_right ? right : left) : stage_node;
      write8_address <= stage_position;
      write8_half    <= lower_right;
      write8_node    <= new_first ? here : stage_node;
    end
  end

  // occupancy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied7 <= 128'b0;
      occupied8 <= 256'b0;
    end else if (clear) begin
      occupied7 <= 128'b0;
      occupied8 <= 256'b0;
    end else if (slot_end) begin
      if (insert && land)
        occupied7[stage_position] <= 1'b1;
      if (insert && !land)
        occupied8[{stage_position, lower_right}] <= 1'b1;
      if (pop && hole_moves)
        occupied8[{stage_position, take_right}] <= 1'b0;
      if (pop && !hole_moves)
        occupied7[stage_position] <= 1'b0;
    end
  end

  // reads on even edges, writes on odd edges
  assign reading7 = slot_end & read7_enable;
  assign writing7 = ~slot_end & write7_valid;
  assign reading8 = slot_end & read8_enable;
  assign writing8 = ~slot_end & write8_valid;

  sram_64x64 u_level7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (~bist_en & (reading7 | writing7)),
    .wen       (writing7),
    .ren       (reading7),
    .addr      (slot_end ? read7_address : write7_address),
    .din       ({write7_node, 2'b00, write7_node, 2'b00}),
    .bm        ({{32{write7_half}}, {32{~write7_half}}}),
    .dout      (dout7),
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
    .men       (~bist_en & (reading8 | writing8)),
    .wen       (writing8),
    .ren       (reading8),
    .addr      ({1'b0, slot_end ? read8_address : write8_address}),
    .din       ({write8_node, 2'b00, write8_node, 2'b00}),
    .bm        ({{32{write8_half}}, {32{~write8_half}}}),
    .dout      (dout8),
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
