module handle_alloc #(
  parameter EXCHANGES = 512
) (
  input            clk,
  input            rst_n,
  input            flush,

  // one change a slot, on the decision edge
  input            take,
  input            give_back,
  input      [8:0] handle,

  // lowest and second lowest free handle, valid in the cycle before an even edge
  output     [8:0] first,
  output           first_valid,
  output     [8:0] second,
  output           second_valid
);

  localparam GROUPS = (EXCHANGES + 31) / 32;

  reg  [EXCHANGES-1:0] used;
  // padded to 16 groups, so that a group index of four bits never reads past the map
  wire [511:0] free = {{(512-EXCHANGES){1'b0}}, ~used};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      used <= {EXCHANGES{1'b0}};
    else if (flush)
      used <= {EXCHANGES{1'b0}};
    else if (take)
      used[handle] <= 1'b1;
    else if (give_back)
      used[handle] <= 1'b0;
  end

  // lowest set bit of a byte, as {found, index}
  function [3:0] lowest8;
    input [7:0] bits;
    integer n;
    begin
      lowest8 = 4'd0;
      for (n = 7; n >= 0; n = n - 1)
        if (bits[n])
          lowest8 = {1'b1, n[2:0]};
    end
  endfunction

  // two lowest set bits of a 32-bit word, as {found, index, found second, index second}
  function [11:0] lowest_two32;
    input [31:0] bits;
    reg   [3:0]  nibble;
    reg   [7:0]  nibble_any;
    reg   [7:0]  nibble_two;
    reg   [15:0] nibble_first;
    reg   [15:0] nibble_second;
    reg   [3:0]  one;
    reg   [3:0]  other;
    reg   [1:0]  first_bit;
    integer n;
    begin
      for (n = 0; n < 8; n = n + 1) begin
        nibble    = bits[4*n +: 4];
        first_bit = nibble[0] ? 2'd0 : nibble[1] ? 2'd1 : nibble[2] ? 2'd2 : 2'd3;
        nibble_any[n] = |nibble;
        nibble_first[2*n +: 2] = first_bit;
        nibble = nibble & ~(4'd1 << first_bit);
        nibble_two[n] = |nibble;
        nibble_second[2*n +: 2] = nibble[0] ? 2'd0 : nibble[1] ? 2'd1 : nibble[2] ? 2'd2 : 2'd3;
      end
      one   = lowest8(nibble_any);
      other = lowest8(nibble_any & ~(8'd1 << one[2:0]));
      lowest_two32[11]  = one[3];
      lowest_two32[10:6] = {one[2:0], nibble_first[2*one[2:0] +: 2]};
      if (nibble_two[one[2:0]]) begin
        lowest_two32[5]   = 1'b1;
        lowest_two32[4:0] = {one[2:0], nibble_second[2*one[2:0] +: 2]};
      end else begin
        lowest_two32[5]   = other[3];
        lowest_two32[4:0] = {other[2:0], nibble_first[2*other[2:0] +: 2]};
      end
    end
  endfunction

  // two lowest groups with a free handle; the map only changes on even edges
  reg [GROUPS-1:0] group_any;
  reg [11:0]       groups;
  integer g;

  always @(*) begin
    for (g = 0; g < GROUPS; g = g + 1)
      group_any[g] = |free[32*g +: 32];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      groups <= 12'd0;
    else
      groups <= lowest_two32({{(32-GROUPS){1'b0}}, group_any});
  end

  // then the handles within those two groups
  wire [3:0]  group1 = groups[9:6];
  wire [3:0]  group2 = groups[3:0];
  wire [11:0] within1 = lowest_two32(free[32*group1 +: 32]);
  wire [11:0] within2 = lowest_two32(free[32*group2 +: 32]);

  assign first        = {group1, within1[10:6]};
  assign first_valid  = groups[11];
  assign second       = within1[5] ? {group1, within1[4:0]} : {group2, within2[10:6]};
  assign second_valid = within1[5] | groups[5];

endmodule
