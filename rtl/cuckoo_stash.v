module cuckoo_stash (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         flush,

  // search on every operation
  input  [39:0] search_key,
  output        search_hit,
  output [3:0]  search_index,
  output [8:0]  search_handle,
  output [4:0]  search_generation,

  // one entry write
  input         write_enable,
  input  [3:0]  write_index,
  input         write_valid,
  input  [39:0] write_key,
  input  [8:0]  write_handle,
  input  [4:0]  write_generation,

  // walker read, registered
  input  [3:0]  read_index,
  output [39:0] read_key,
  output [8:0]  read_handle,
  output [4:0]  read_generation,

  output [15:0] valid,
  output [4:0]  count
);

  wire [53:0] write_fields = write_valid ? {write_generation, write_handle, write_key} : 54'd0;
  wire [863:0] fields;
  wire [15:0] match;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      wire        gclk;
      reg         entry_valid;
      reg  [53:0] entry_fields;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (flush | (write_enable & (write_index == i))),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid  <= 1'b0;
          entry_fields <= 54'd0;
        end else begin
          entry_valid  <= write_valid & ~flush;
          entry_fields <= flush ? 54'd0 : write_fields;
        end
      end

      assign valid[i] = entry_valid;
      assign fields[54*i +: 54] = entry_fields;
      assign match[i] = entry_valid & (entry_fields[39:0] == search_key);
    end
  endgenerate

  // search result; a key is held in one entry at most
  reg [3:0]  hit_index;
  reg [53:0] hit_fields;
  integer k;

  always @(*) begin
    hit_index  = 4'd0;
    hit_fields = 54'd0;
    for (k = 0; k < 16; k = k + 1) begin
      hit_index  = hit_index | ({4{match[k]}} & k[3:0]);
      hit_fields = hit_fields | ({54{match[k]}} & fields[54*k +: 54]);
    end
  end

  assign search_hit        = |match;
  assign search_index      = hit_index;
  assign search_handle     = hit_fields[48:40];
  assign search_generation = hit_fields[53:49];

  // walker read port; a write to the entry on the same edge goes straight through
  reg  [53:0] read_fields;
  wire        write_through = write_enable & (write_index == read_index);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_fields <= 54'd0;
    else
      read_fields <= write_through ? write_fields : fields[54*read_index +: 54];
  end

  assign read_key        = read_fields[39:0];
  assign read_handle     = read_fields[48:40];
  assign read_generation = read_fields[53:49];

  // occupied entries
  reg [4:0] occupied;
  integer n;

  always @(*) begin
    occupied = 5'd0;
    for (n = 0; n < 16; n = n + 1)
      occupied = occupied + {4'd0, valid[n]};
  end

  assign count = occupied;

endmodule
