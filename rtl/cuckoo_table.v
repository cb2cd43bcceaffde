module cuckoo_table (
  input          clk,
  input          rst_n,

  // bucket read on the issue edge
  input          read_enable,
  input  [7:0]   read_bucket0,
  input  [7:0]   read_bucket1,

  // one slot write
  input          write_enable,
  input  [1:0]   write_slot,
  input  [7:0]   write_bucket,
  input          write_valid,
  input  [39:0]  write_key,
  input  [8:0]   write_handle,
  input  [4:0]   write_generation,

  // zero fill of all four memories
  input          clear_enable,
  input  [7:0]   clear_bucket,

  // compare of the read words
  input  [39:0]  compare_key,
  output [3:0]   slot_hit,
  output [3:0]   slot_empty,
  output [3:0]   slot_bad,
  output [215:0] slot_entries,

  // memory bist
  input          bist_en,
  input  [3:0]   bist_men,
  input          bist_wen,
  input          bist_ren,
  input  [7:0]   bist_addr,
  input  [63:0]  bist_din,
  output [255:0] bist_dout
);

  wire [54:0] write_fields = {write_valid, write_generation, write_handle, write_key};
  wire [63:0] write_word = write_valid ? {8'd0, ^write_fields, write_fields} : 64'd0;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_slot
      wire        selected = write_enable && (write_slot == j);
      wire        men = read_enable | selected | clear_enable;
      wire        wen = selected | clear_enable;
      wire [7:0]  read_bucket = (j >= 2) ? read_bucket1 : read_bucket0;
      wire [7:0]  addr = clear_enable ? clear_bucket : (selected ? write_bucket : read_bucket);
      wire [63:0] din = clear_enable ? 64'd0 : write_word;
      wire [63:0] dout;

      sram_256x64 u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men),
        .wen       (wen),
        .ren       (read_enable),
        .addr      (addr),
        .din       (din),
        .bm        ({64{1'b1}}),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men[j]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   ({64{1'b1}}),
        .bist_dout (bist_dout[64*j +: 64])
      );

      // a valid word with bad parity counts as empty
      wire        valid = dout[54];
      wire        parity_ok = ~^dout[55:0];
      assign slot_hit[j]   = valid & parity_ok & (dout[39:0] == compare_key);
      assign slot_empty[j] = ~valid | ~parity_ok;
      assign slot_bad[j]   = valid & ~parity_ok;
      assign slot_entries[54*j +: 54] = dout[53:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n)
      assert (!(read_enable && (write_enable || clear_enable)))
        else $error("cuckoo_table: read and write in one cycle");
  end

endmodule
