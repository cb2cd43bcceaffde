module cuckoo_walker (
  input         clk,
  input         rst_n,
  input         flush,
  input  [15:0] stash_valid,

  // move issued, and its outcome four cycles later
  input         issue,
  input         result_valid,
  input         result_placed,
  input         result_evicted,

  output        ready,
  output [3:0]  entry_index,
  output [1:0]  target_slot,
  output reg    walk_limit
);

  reg [3:0] current;
  reg [3:0] moves;
  reg       in_flight;
  reg       settled;

  // next occupied entry at or after the current one
  wire [31:0] doubled = {stash_valid, stash_valid} >> current;
  reg  [3:0]  offset;
  integer k;

  always @(*) begin
    offset = 4'd0;
    for (k = 15; k >= 0; k = k - 1)
      if (doubled[k])
        offset = k[3:0];
  end

  // next entry and move count
  reg [3:0] current_next;
  reg [3:0] moves_next;
  reg       limit_next;

  always @(*) begin
    current_next = current;
    moves_next   = moves;
    limit_next   = 1'b0;
    if (result_valid) begin
      if (result_placed) begin
        moves_next   = 4'd0;
        current_next = current + 4'd1;
      end else if (result_evicted) begin
        moves_next = moves + 4'd1;
        if (moves == 4'd15) begin
          limit_next   = 1'b1;
          current_next = current + 4'd1;
        end
      end
    end else if (!in_flight && !issue && !stash_valid[current]) begin
      moves_next   = 4'd0;
      current_next = current + offset;
    end
    if (flush) begin
      current_next = 4'd0;
      moves_next   = 4'd0;
      limit_next   = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current    <= 4'd0;
      moves      <= 4'd0;
      in_flight  <= 1'b0;
      walk_limit <= 1'b0;
      settled    <= 1'b0;
    end else begin
      current    <= current_next;
      settled    <= (current_next == current);
      moves      <= moves_next;
      walk_limit <= limit_next;
      if (flush || result_valid)
        in_flight <= 1'b0;
      else if (issue)
        in_flight <= 1'b1;
    end
  end

  // the stash's read register follows the entry one edge later
  assign ready       = ~in_flight & settled & stash_valid[current];
  assign entry_index = current;

  // way alternates every move, slot every second move
  assign target_slot = {moves[0], moves[1]};

endmodule
