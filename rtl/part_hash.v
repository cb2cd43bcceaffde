module part_hash (
  input  [39:0] key,
  output [7:0]  bucket0,
  output [7:0]  bucket1
);

  // way 0 masks
  localparam [39:0] WAY0_BIT0 = 40'h37847ae8af;
  localparam [39:0] WAY0_BIT1 = 40'h857a3806d6;
  localparam [39:0] WAY0_BIT2 = 40'h268ba901b9;
  localparam [39:0] WAY0_BIT3 = 40'h62a49567d3;
  localparam [39:0] WAY0_BIT4 = 40'hd818758a1d;
  localparam [39:0] WAY0_BIT5 = 40'h2aa9a50186;
  localparam [39:0] WAY0_BIT6 = 40'hd2571a0b95;
  localparam [39:0] WAY0_BIT7 = 40'h9bfd7c52ab;

  // way 1 masks
  localparam [39:0] WAY1_BIT0 = 40'h29c6074968;
  localparam [39:0] WAY1_BIT1 = 40'h7aa87c27f0;
  localparam [39:0] WAY1_BIT2 = 40'hb23b1c7ee9;
  localparam [39:0] WAY1_BIT3 = 40'hd717e329cd;
  localparam [39:0] WAY1_BIT4 = 40'h6d0bab2507;
  localparam [39:0] WAY1_BIT5 = 40'h19cd5ce40e;
  localparam [39:0] WAY1_BIT6 = 40'h9d3aea0377;
  localparam [39:0] WAY1_BIT7 = 40'hee2ce5ec62;

  assign bucket0[0] = ^(key & WAY0_BIT0);
  assign bucket0[1] = ^(key & WAY0_BIT1);
  assign bucket0[2] = ^(key & WAY0_BIT2);
  assign bucket0[3] = ^(key & WAY0_BIT3);
  assign bucket0[4] = ^(key & WAY0_BIT4);
  assign bucket0[5] = ^(key & WAY0_BIT5);
  assign bucket0[6] = ^(key & WAY0_BIT6);
  assign bucket0[7] = ^(key & WAY0_BIT7);

  assign bucket1[0] = ^(key & WAY1_BIT0);
  assign bucket1[1] = ^(key & WAY1_BIT1);
  assign bucket1[2] = ^(key & WAY1_BIT2);
  assign bucket1[3] = ^(key & WAY1_BIT3);
  assign bucket1[4] = ^(key & WAY1_BIT4);
  assign bucket1[5] = ^(key & WAY1_BIT5);
  assign bucket1[6] = ^(key & WAY1_BIT6);
  assign bucket1[7] = ^(key & WAY1_BIT7);

endmodule
