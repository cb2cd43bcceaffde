module req_xbar (
  input           clk,
  input           rst_n,
  input  [15:0]   head_valid,
  input  [1023:0] head_data,
  output [15:0]   head_pop,
  output [3:0]    part_req_valid,
  input  [3:0]    part_req_ready,
  output [255:0]  part_req_data,
  output [7:0]    part_req_port,
  output          idle
);

  // head_valid[4q + p] is the head of port q's queue for partition p
  genvar p;
  genvar q;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_part
      wire [3:0]  request;
      wire [3:0]  grant;
      wire        load;
      reg         valid;
      reg  [63:0] data;
      reg  [1:0]  port;
      reg  [63:0] chosen_data;
      reg  [1:0]  chosen_port;
      integer     k;

      for (q = 0; q < 4; q = q + 1) begin : g_port
        assign request[q]      = head_valid[4*q + p];
        assign head_pop[4*q + p] = grant[q] & load;
      end

      assign load = ~valid | part_req_ready[p];

      rr_arbiter u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (load),
        .grant   (grant)
      );

      // grant is one-hot, so an or of the masked heads selects
      always @* begin
        chosen_data = 64'd0;
        chosen_port = 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
          chosen_data = chosen_data | ({64{grant[k]}} & head_data[64*(4*k + p) +: 64]);
          chosen_port = chosen_port | ({2{grant[k]}} & k[1:0]);
        end
      end

      // request register at the partition input
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          valid <= 1'b0;
        else if (load)
          valid <= (request != 4'b0000);
      end

      always @(posedge clk) begin
        if (load && request != 4'b0000) begin
          data <= chosen_data;
          port <= chosen_port;
        end
      end

      assign part_req_valid[p]        = valid;
      assign part_req_data[64*p +: 64] = data;
      assign part_req_port[2*p +: 2]   = port;
    end
  endgenerate

  assign idle = (part_req_valid == 4'b0000);

endmodule
