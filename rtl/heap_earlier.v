module heap_earlier (
  input  [15:0] first,
  input  [15:0] second,
  output        first_earlier
);

  wire [15:0] difference;

  // deadlines compare modulo 2^16
  assign difference    = first - second;
  assign first_earlier = difference[15];

endmodule
