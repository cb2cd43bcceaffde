module rr_arbiter (
  input        clk,
  input        rst_n,
  input  [3:0] request,
  input        advance,
  output [3:0] grant
);

  reg [1:0] last;
  reg [3:0] pick;
  reg [1:0] pick_index;
  reg [1:0] candidate;
  integer   i;

  // first request after the last grant, walking upwards
  always @* begin
    pick       = 4'b0000;
    pick_index = last;
    for (i = 3; i >= 0; i = i - 1) begin
      candidate = last + 2'd1 + i[1:0];
      if (request[candidate]) begin
        pick       = 4'b0001 << candidate;
        pick_index = candidate;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last <= 2'd3;
    else if (advance && request != 4'b0000)
      last <= pick_index;
  end

  assign grant = pick;

endmodule
