module reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  wire released;

  // asserted at once, released after two edges of the clock
  sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // the tester drives the reset pin directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
