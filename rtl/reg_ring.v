module reg_ring (
  input         ring_clk,
  input         ring_rst_n,
  input         ring_in_valid,
  output        ring_in_ready,
  input  [15:0] ring_in_data,
  output        ring_out_valid,
  input         ring_out_ready,
  output [15:0] ring_out_data,
  output        access_request,
  output        access_write,
  output [7:0]  access_address,
  output [15:0] access_wdata,
  input         access_ack,
  input  [15:0] access_rdata,
  input         access_no_reg,
  input         core_alive
);

  localparam [3:0] NODE = 4'd1;

  localparam [1:0] STATUS_OK     = 2'd0;
  localparam [1:0] STATUS_ERROR  = 2'd1;
  localparam [1:0] STATUS_NO_REG = 2'd2;

  localparam [2:0] TAKE_HEADER = 3'd0;
  localparam [2:0] TAKE_DATA   = 3'd1;
  localparam [2:0] ACCESS      = 3'd2;
  localparam [2:0] SEND_HEADER = 3'd3;
  localparam [2:0] SEND_DATA   = 3'd4;

  // levels from the core clock
  wire ack_seen;
  wire core_up;

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (access_ack),
    .q     (ack_seen)
  );

  sync_2ff u_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_alive),
    .q     (core_up)
  );

  reg  [2:0]  state;
  reg  [2:0]  next_state;
  reg         in_ready;
  reg  [15:0] header;
  reg  [15:0] word;
  reg         request;
  reg         ours;
  reg  [1:0]  status;
  wire        take = ring_in_valid & in_ready;
  wire        sent = ring_out_ready & (state == SEND_HEADER || state == SEND_DATA);
  wire        for_us = (header[15:12] == NODE) && !header[10];

  always @* begin
    next_state = state;
    case (state)
      TAKE_HEADER: begin
        if (take)
          next_state = TAKE_DATA;
      end
      TAKE_DATA: begin
        if (take)
          next_state = for_us ? ACCESS : SEND_HEADER;
      end
      ACCESS: begin
        if (!core_up || (request && ack_seen))
          next_state = SEND_HEADER;
      end
      SEND_HEADER: begin
        if (sent)
          next_state = SEND_DATA;
      end
      SEND_DATA: begin
        if (sent)
          next_state = TAKE_HEADER;
      end
      default: next_state = TAKE_HEADER;
    endcase
  end

  // ready is a register, so it first rises one edge after the reset releases
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state    <= TAKE_HEADER;
      in_ready <= 1'b0;
      request  <= 1'b0;
      ours     <= 1'b0;
      status   <= STATUS_OK;
    end else begin
      state    <= next_state;
      in_ready <= (next_state == TAKE_HEADER) || (next_state == TAKE_DATA);
      if (state == TAKE_DATA && take) begin
        ours   <= for_us;
        status <= STATUS_OK;
      end

      // the next request waits for the previous acknowledge to fall
      if (state == ACCESS) begin
        if (!core_up) begin
          request <= 1'b0;
          status  <= STATUS_ERROR;
        end else if (request && ack_seen) begin
          request <= 1'b0;
          status  <= access_no_reg ? STATUS_NO_REG : STATUS_OK;
        end else if (!ack_seen) begin
          request <= 1'b1;
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (state == TAKE_HEADER && take)
      header <= ring_in_data;
    if (state == TAKE_DATA && take)
      word <= ring_in_data;
    if (state == ACCESS) begin
      if (!core_up)
        word <= 16'd0;
      else if (request && ack_seen)
        word <= access_rdata;
    end
  end

  assign ring_in_ready  = in_ready;
  assign ring_out_valid = (state == SEND_HEADER) || (state == SEND_DATA);
  assign ring_out_data  = (state == SEND_DATA) ? word :
                          ours ? {header[15:11], 1'b1, status, header[7:0]} : header;

  assign access_request = request;
  assign access_write   = header[11];
  assign access_address = header[7:0];
  assign access_wdata   = word;

endmodule
