module port_queue (
  input          clk,
  input          rst_n,
  input          hold,
  input          req_valid,
  output         req_ready,
  input  [63:0]  req_data,
  output         rsp_valid,
  input          rsp_ready,
  output [31:0]  rsp_data,
  output [3:0]   head_valid,
  output [255:0] head_data,
  input  [3:0]   head_pop,
  input          response_valid,
  output         response_ready,
  input  [31:0]  response_data,
  output         idle
);

  localparam [39:0] P0 = 40'hea7e702bd3;
  localparam [39:0] P1 = 40'h17309021ad;

  reg         hold_q;
  reg         in_valid;
  reg  [63:0] in_data;
  reg  [1:0]  in_part;
  wire [3:0]  queue_full;
  wire        in_move;
  wire        accept;

  // ready is held low from reset on until the top releases it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_q <= 1'b1;
    else
      hold_q <= hold;
  end

  // input register; the partition is selected on the way in, which keeps the hash off ready
  assign in_move   = in_valid & ~queue_full[in_part];
  assign req_ready = ~hold_q & (~in_valid | in_move);
  assign accept    = req_valid & req_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else if (accept)
      in_valid <= 1'b1;
    else if (in_move)
      in_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (accept) begin
      in_data <= req_data;
      in_part <= {^(req_data[39:0] & P1), ^(req_data[39:0] & P0)};
    end
  end

  // request queues by partition
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_queue
      two_entry_queue #(.WIDTH(64)) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (in_move && in_part == p),
        .push_data  (in_data),
        .pop        (head_pop[p]),
        .head_valid (head_valid[p]),
        .head_data  (head_data[64*p +: 64]),
        .full       (queue_full[p])
      );
    end
  endgenerate

  assign idle = ~in_valid & (head_valid == 4'b0000);

  // response queue, its head is the output register
  wire response_full;

  two_entry_queue #(.WIDTH(32)) u_response (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (response_valid & ~response_full),
    .push_data  (response_data),
    .pop        (rsp_valid & rsp_ready),
    .head_valid (rsp_valid),
    .head_data  (rsp_data),
    .full       (response_full)
  );

  assign response_ready = ~response_full;

endmodule
