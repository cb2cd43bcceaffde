module reg_file (
  input         clk,
  input         rst_n,
  input         access_request,
  input         access_write,
  input  [7:0]  access_address,
  input  [15:0] access_wdata,
  output        access_ack,
  output [15:0] access_rdata,
  output        access_no_reg,
  output        core_alive,
  input  [15:0] now,
  input  [3:0]  part_ready,
  input         bist_running,
  input         bist_done,
  input         bist_failed,
  input  [39:0] open_count,
  input  [35:0] heap_count,
  input  [19:0] stash_count,
  input  [3:0]  err_parity,
  input  [3:0]  err_walk,
  output [7:0]  err_clear,
  output        control_hold
);

  localparam [15:0] ID      = 16'h5843;
  localparam [15:0] VERSION = 16'h0001;

  // request level from the ring clock
  wire request_seen;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  // four-phase handshake, one access on each rising request
  reg  ack;
  wire access = request_seen & ~ack;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= request_seen;
  end

  // tells the ring that the core is out of reset
  reg alive;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      alive <= 1'b0;
    else
      alive <= 1'b1;
  end

  // register map
  reg        control;
  reg [15:0] value;
  reg [15:0] written;
  reg        found;
  reg [1:0]  error_flags;
  wire [1:0] index = access_address[1:0];

  always @* begin
    error_flags = {err_walk[index], err_parity[index]};
    found       = 1'b1;
    value       = 16'd0;
    case (access_address[7:2])
      6'h00: begin
        case (index)
          2'd0: value = ID;
          2'd1: value = VERSION;
          2'd2: value = {9'd0, bist_failed, bist_done, bist_running, part_ready};
          default: value = now;
        endcase
      end
      6'h01: begin
        value = {15'd0, control};
        found = (index == 2'd0);
      end
      6'h04: value = {6'd0, open_count[10*index +: 10]};
      6'h05: value = {7'd0, heap_count[9*index +: 9]};
      6'h06: value = {11'd0, stash_count[5*index +: 5]};
      6'h07: value = {14'd0, error_flags};
      default: found = 1'b0;
    endcase
  end

  // a write answers with the value it leaves behind
  always @* begin
    written = value;
    if (access_address == 8'h04)
      written = {15'd0, access_wdata[0]};
    else if (access_address[7:2] == 6'h07)
      written = {14'd0, error_flags & ~access_wdata[1:0]};
  end

  reg [15:0] rdata;
  reg        no_reg;
  reg [7:0]  clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 1'b0;
      clear   <= 8'd0;
    end else begin
      clear <= 8'd0;
      if (access) begin
        if (access_write && access_address == 8'h04)
          control <= access_wdata[0];
        if (access_write && access_address[7:2] == 6'h07)
          clear <= {6'd0, access_wdata[1:0]} << (2*index);
      end
    end
  end

  // The ring node takes the read data and its status while it sees the acknowledge high, which it may still do
  // for two ring_clk edges after the core reset has cleared the acknowledge. So the core reset leaves them, and
  // they change only at the next access, which starts only after the node has seen the acknowledge fall.
  always @(posedge clk) begin
    if (access) begin
      no_reg <= ~found;
      rdata  <= ~found ? 16'd0 : access_write ? written : value;
    end
  end

  assign access_ack    = ack;
  assign access_rdata  = rdata;
  assign access_no_reg = no_reg;
  assign core_alive    = alive;
  assign err_clear     = clear;
  assign control_hold  = control;

endmodule
