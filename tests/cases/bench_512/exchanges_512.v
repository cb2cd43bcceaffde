module exchanges_512;

  defparam xcm_tb.dut.u_part0.EXCHANGES = 512;
  defparam xcm_tb.dut.u_part1.EXCHANGES = 512;
  defparam xcm_tb.dut.u_part2.EXCHANGES = 512;
  defparam xcm_tb.dut.u_part3.EXCHANGES = 512;

endmodule
