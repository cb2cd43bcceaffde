// The kit's 256x64 and 64x64 memories on the kit's own core, with read data bits that the testbench can hold
// stuck at the macro's pins. The testbench names a macro by the end of its instance path, which the RTL and the
// routed netlists share (u_part0.u_table.g_slot[2].u_sram.u_macro).

package sram_fault;

  typedef struct {
    string path;
    int    bit_index;
    bit    value;
  } stuck_bit_t;

  stuck_bit_t stuck [$];
  int         changes = 0;

  function automatic void hold(string path, int bit_index, bit value);
    stuck_bit_t entry;
    entry.path = path;
    entry.bit_index = bit_index;
    entry.value = value;
    stuck.push_back(entry);
    changes++;
  endfunction

  function automatic void release_all();
    stuck.delete();
    changes++;
  endfunction

  // The gate-level runs of sign-off flatten a netlist and put u_ before the name of every instance that they
  // keep whole (u_u_part0, u_u_table.g_slot[2].u_sram.u_macro), so that prefix is taken off again.
  function automatic string unflattened(string path);
    string result = "";
    int    i = 0;
    while (i < path.len()) begin
      if ((i == 0 || path[i - 1] == ".") && path.substr(i, i + 3) == "u_u_")
        i += 2;
      result = {result, path.substr(i, i)};
      i++;
    end
    return result;
  endfunction

  function automatic bit path_ends_with(string here, string tail);
    int start = here.len() - tail.len();
    return start > 0 && here[start - 1] == "." && here.substr(start, here.len() - 1) == tail;
  endfunction

  function automatic void lookup(string here, output logic [63:0] mask, output logic [63:0] value);
    mask = 0;
    value = 0;
    here = unflattened(here);
    foreach (stuck[i])
      if (path_ends_with(here, stuck[i].path)) begin
        mask[stuck[i].bit_index] = 1;
        value[stuck[i].bit_index] = stuck[i].value;
      end
  endfunction

endpackage

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire  [63:0] core_dout;
  logic [63:0] stuck_mask = 0;
  logic [63:0] stuck_value = 0;
  int          seen = 0;

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(8)) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  always @(posedge A_CLK)
    if (seen != sram_fault::changes) begin
      seen = sram_fault::changes;
      sram_fault::lookup($sformatf("%m"), stuck_mask, stuck_value);
    end

  assign A_DOUT = core_dout & ~stuck_mask | stuck_value & stuck_mask;

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire  [63:0] core_dout;
  logic [63:0] stuck_mask = 0;
  logic [63:0] stuck_value = 0;
  int          seen = 0;

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(6)) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  always @(posedge A_CLK)
    if (seen != sram_fault::changes) begin
      seen = sram_fault::changes;
      sram_fault::lookup($sformatf("%m"), stuck_mask, stuck_value);
    end

  assign A_DOUT = core_dout & ~stuck_mask | stuck_value & stuck_mask;

endmodule
