module sram_256x16 (
  input         clk,
  input         rst_n,
  input         men,
  input         wen,
  input         ren,
  input  [7:0]  addr,
  input  [15:0] din,
  input  [15:0] bm,
  output [15:0] dout,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [7:0]  bist_addr,
  input  [15:0] bist_din,
  input  [15:0] bist_bm,
  output [15:0] bist_dout
);

  wire [15:0] macro_dout;
  reg         read_pending;
  reg  [15:0] read_data;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // read register beside the pins
  always @(posedge clk) begin
    read_pending <= bist_en ? (bist_men & bist_ren) : (men & ren);
    if (read_pending)
      read_data <= macro_dout;
  end

  assign dout      = read_data;
  assign bist_dout = read_data;

  // the macro needs both enables low for a cycle on either side of a port switch
  reg bist_en_q;
  reg any_men_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      any_men_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      any_men_q <= men | bist_men;
    end
  end

  always @(posedge clk) begin
    if (rst_n && bist_en != bist_en_q)
      assert (!any_men_q && !men && !bist_men)
        else $error("sram_256x16: port switched while enabled");
  end

endmodule
