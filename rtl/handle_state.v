module handle_state #(
  parameter DEPTH = 512
) (
  input         clk,
  input         rst_n,

  input         read_enable,
  input  [8:0]  read_handle,
  output [15:0] read_word,

  input         write_enable,
  input  [8:0]  write_handle,
  input  [15:0] write_word,

  // zero fill
  input         clear_enable,
  input  [8:0]  clear_handle,

  // memory bist
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [15:0] bist_din,
  output [15:0] bist_dout
);

  // the clear runs over 512 handles and writes only those that the memory holds
  wire       clear_write = clear_enable & (clear_handle < DEPTH);
  wire       men  = read_enable | write_enable | clear_write;
  wire       wen  = write_enable | clear_write;
  wire [8:0] addr = clear_enable ? clear_handle : (write_enable ? write_handle : read_handle);
  wire [15:0] din = clear_enable ? 16'd0 : write_word;

  generate
    if (DEPTH == 256) begin : g_memory
      sram_256x16 u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men),
        .wen       (wen),
        .ren       (read_enable),
        .addr      (addr[7:0]),
        .din       (din),
        .bm        ({16{1'b1}}),
        .dout      (read_word),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din),
        .bist_bm   ({16{1'b1}}),
        .bist_dout (bist_dout)
      );
    end else begin : g_memory
      sram_512x16 u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men),
        .wen       (wen),
        .ren       (read_enable),
        .addr      (addr),
        .din       (din),
        .bm        ({16{1'b1}}),
        .dout      (read_word),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   ({16{1'b1}}),
        .bist_dout (bist_dout)
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_enable && (write_enable || clear_enable)))
        else $error("handle_state: read and write in one cycle");
      assert (!(men && addr >= DEPTH) && !(bist_men && bist_addr >= DEPTH))
        else $error("handle_state: access at or above the depth of %0d", DEPTH);
    end
  end

endmodule
