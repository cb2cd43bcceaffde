module rsp_xbar (
  input          clk,
  input          rst_n,
  input  [3:0]   part_rsp_valid,
  output [3:0]   part_rsp_ready,
  input  [127:0] part_rsp_data,
  input  [7:0]   part_rsp_port,
  output [3:0]   port_rsp_valid,
  input  [3:0]   port_rsp_ready,
  output [127:0] port_rsp_data
);

  localparam [2:0] STATUS_OK     = 3'd0;
  localparam [2:0] STATUS_EXISTS = 3'd2;

  // queue heads, each partition's word with its number in bits 20:19 where the status carries a handle
  wire [3:0]   head_valid;
  wire [7:0]   head_port;
  wire [127:0] marked;
  wire [15:0]  pop_by_port;

  genvar p;
  genvar q;
  generate
    // The partition's ready is the queue's registered not-full, so that no path runs from a partition's
    // rsp_valid back into its rsp_ready across the band. Two entries keep one response a cycle.
    for (p = 0; p < 4; p = p + 1) begin : g_queue
      localparam [1:0] NUMBER = p;
      wire        full;
      wire [33:0] head;
      wire [31:0] word = head[31:0];
      wire        has_handle = (word[31:29] == STATUS_OK) || (word[31:29] == STATUS_EXISTS);
      wire        pop = pop_by_port[p] | pop_by_port[4 + p] | pop_by_port[8 + p] | pop_by_port[12 + p];

      two_entry_queue #(
        .WIDTH (34)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (part_rsp_valid[p] & ~full),
        .push_data  ({part_rsp_port[2*p +: 2], part_rsp_data[32*p +: 32]}),
        .pop        (pop),
        .head_valid (head_valid[p]),
        .head_data  (head),
        .full       (full)
      );

      assign part_rsp_ready[p]     = ~full;
      assign head_port[2*p +: 2]   = head[33:32];
      assign marked[32*p +: 32]    = {word[31:21], has_handle ? NUMBER : 2'd0, word[18:0]};
    end

    for (q = 0; q < 4; q = q + 1) begin : g_port
      wire [3:0]  request;
      wire [3:0]  grant;
      wire        load;
      reg         valid;
      reg  [31:0] data;
      reg  [31:0] chosen_data;
      integer     k;

      for (p = 0; p < 4; p = p + 1) begin : g_request
        assign request[p]           = head_valid[p] && head_port[2*p +: 2] == q;
        assign pop_by_port[4*q + p] = grant[p] & load;
      end

      assign load = ~valid | port_rsp_ready[q];

      rr_arbiter u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (load),
        .grant   (grant)
      );

      always @* begin
        chosen_data = 32'd0;
        for (k = 0; k < 4; k = k + 1)
          chosen_data = chosen_data | ({32{grant[k]}} & marked[32*k +: 32]);
      end

      // response register in front of the port queue
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          valid <= 1'b0;
        else if (load)
          valid <= (request != 4'b0000);
      end

      always @(posedge clk) begin
        if (load && request != 4'b0000)
          data <= chosen_data;
      end

      assign port_rsp_valid[q]         = valid;
      assign port_rsp_data[32*q +: 32] = data;
    end
  endgenerate

endmodule
