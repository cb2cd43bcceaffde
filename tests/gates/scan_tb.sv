`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS = 24;
  localparam int  SPARE = 256;
  localparam real PERIOD = 40.0;

  // one source for all three clocks, as on the tester
  logic shift_clock = 0;

  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [23:0] scan_in = 0;
  wire  [23:0] scan_out;

  // functional inputs held quiet, resets released
  logic        rst_n = 1;
  logic        ring_rst_n = 1;
  logic        trst_n = 1;
  logic        low = 0;
  logic [63:0] req_data = 0;
  logic [15:0] ring_data = 0;

  wire         req_ready [4];
  wire         rsp_valid [4];
  wire  [31:0] rsp_data [4];
  wire         exp_valid;
  wire  [31:0] exp_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire         tdo;

  xcm_top dut (
    .clk             (shift_clock),
    .rst_n           (rst_n),
    .port0_req_valid (low),
    .port0_req_ready (req_ready[0]),
    .port0_req_data  (req_data),
    .port0_rsp_valid (rsp_valid[0]),
    .port0_rsp_ready (low),
    .port0_rsp_data  (rsp_data[0]),
    .port1_req_valid (low),
    .port1_req_ready (req_ready[1]),
    .port1_req_data  (req_data),
    .port1_rsp_valid (rsp_valid[1]),
    .port1_rsp_ready (low),
    .port1_rsp_data  (rsp_data[1]),
    .port2_req_valid (low),
    .port2_req_ready (req_ready[2]),
    .port2_req_data  (req_data),
    .port2_rsp_valid (rsp_valid[2]),
    .port2_rsp_ready (low),
    .port2_rsp_data  (rsp_data[2]),
    .port3_req_valid (low),
    .port3_req_ready (req_ready[3]),
    .port3_req_data  (req_data),
    .port3_rsp_valid (rsp_valid[3]),
    .port3_rsp_ready (low),
    .port3_rsp_data  (rsp_data[3]),
    .exp_valid       (exp_valid),
    .exp_ready       (low),
    .exp_data        (exp_data),
    .tick            (low),
    .ring_clk        (shift_clock),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (low),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (low),
    .ring_out_data   (ring_out_data),
    .tck             (shift_clock),
    .tms             (low),
    .tdi             (low),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // expected lengths, from the layout's chain list
  int length [CHAINS];
  int longest = 0;
  int shifts;

  // a different pseudo-random stream on each chain
  bit   pattern [CHAINS][];
  logic seen [CHAINS][];

  function automatic bit [31:0] step(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // the offset at which the output follows the input, or -1
  function automatic int measured_length(int chain);
    for (int offset = length[chain] - SPARE / 4; offset <= length[chain] + SPARE / 4; offset++) begin
      bit match = 1;
      for (int edge_index = offset; edge_index < shifts && match; edge_index++)
        match = seen[chain][edge_index] === pattern[chain][edge_index - offset];
      if (match)
        return offset;
    end
    return -1;
  endfunction

  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + SPARE;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9e3779b9 * (chain + 1);
      pattern[chain] = new[shifts];
      seen[chain] = new[shifts + 1];
      for (int index = 0; index < shifts; index++) begin
        state = step(state);
        pattern[chain][index] = state[31];
      end
    end

    // edge k at k * PERIOD + PERIOD / 2, input changes on the falling edge, output strobed 1 ns before the edge
    for (int edge_index = 0; edge_index <= shifts; edge_index++) begin
      if (edge_index < shifts)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][edge_index];
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][edge_index] = scan_out[chain];
      #1.0;
      shift_clock = 1;
      #(PERIOD / 2);
      shift_clock = 0;
    end

    // after length edges the first bit is at scan_out, and every later strobe is known and in order
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unknown = 0;
      automatic int wrong = 0;
      for (int edge_index = length[chain]; edge_index <= shifts; edge_index++) begin
        if ($isunknown(seen[chain][edge_index]))
          unknown++;
        else if (seen[chain][edge_index] !== pattern[chain][edge_index - length[chain]])
          wrong++;
      end
      if (unknown != 0 || wrong != 0) begin
        automatic int found = measured_length(chain);
        errors++;
        if (found > 0)
          $error("chain %0d: %0d flops between scan_in and scan_out, %0d expected", chain, found, length[chain]);
        else
          $error("chain %0d: %0d unknown and %0d wrong bits, and no length passes the pattern", chain, unknown,
                 wrong);
      end else
        $display("chain %0d: length %0d, %0d bits passed", chain, length[chain], shifts + 1 - length[chain]);
    end

    if (errors == 0)
      $display("GATES PASS scan: %0d chains, %0d shifts", CHAINS, shifts);
    else
      $display("GATES FAIL scan: %0d of %0d chains wrong", errors, CHAINS);
    $finish;
  end

endmodule
