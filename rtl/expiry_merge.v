module expiry_merge (
  input          clk,
  input          rst_n,
  input          tick,
  output [31:0]  now,
  input  [3:0]   root_valid,
  input  [3:0]   root_due,
  input  [127:0] root_deadline,
  output [3:0]   pop_valid,
  input  [3:0]   pop_ready,
  input  [3:0]   evt_valid,
  input  [3:0]   evt_live,
  input  [119:0] evt_data,
  output         exp_valid,
  input          exp_ready,
  output [31:0]  exp_data
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] POP   = 2'd1;
  localparam [1:0] EVENT = 2'd2;
  localparam [1:0] SETTLE = 2'd3;

  // tick count; the pin is registered first so that its late arrival stays off the carry chain
  reg        tick_q;
  reg [31:0] count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
      count  <= 32'd0;
    end else begin
      tick_q <= tick;
      if (tick_q)
        count <= count + 32'd1;
    end
  end

  assign now = count;

  // partition roots registered at the input, since they cross the band
  reg [3:0]   due;
  reg [127:0] root_time;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due       <= 4'd0;
      root_time <= 128'd0;
    end else begin
      due       <= root_valid & root_due;
      root_time <= root_deadline;
    end
  end

  // earliest due root, lower partition on a tie
  wire [31:0] time0 = root_time[31:0];
  wire [31:0] time1 = root_time[63:32];
  wire [31:0] time2 = root_time[95:64];
  wire [31:0] time3 = root_time[127:96];

  wire [31:0] difference10 = time1 - time0;
  wire [31:0] difference32 = time3 - time2;
  wire        pick1 = due[1] & (~due[0] | difference10[31]);
  wire        pick3 = due[3] & (~due[2] | difference32[31]);
  wire        low_due  = due[0] | due[1];
  wire        high_due = due[2] | due[3];
  wire [31:0] low_time  = pick1 ? time1 : time0;
  wire [31:0] high_time = pick3 ? time3 : time2;

  wire [31:0] difference_high = high_time - low_time;
  wire        pick_high = high_due & (~low_due | difference_high[31]);
  wire [1:0]  earliest  = pick_high ? {1'b1, pick3} : {1'b0, pick1};
  wire        any_due   = low_due | high_due;

  // one pop at a time, and only while the output register is free
  reg  [1:0]  state;
  reg  [1:0]  part;
  reg  [1:0]  settle;
  reg  [31:0] chosen;
  reg         still_root;
  reg         out_valid;
  reg  [31:0] out_data;
  wire [29:0] event_word = evt_data[30*part +: 30];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      part       <= 2'd0;
      settle     <= 2'd0;
      chosen     <= 32'd0;
      still_root <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          still_root <= 1'b1;
          if (any_due && !out_valid) begin
            part   <= earliest;
            chosen <= pick_high ? high_time : low_time;
            state  <= POP;
          end
        end
        POP: begin
          // A bist run may empty the heap under a pending pop, and a stale root may leave unasked.
          // The compare sees a root change a cycle late, which the partition covers by holding pop_ready
          // low in the slot after the change.
          still_root <= (root_time[32*part +: 32] == chosen);
          if (pop_ready[part] && still_root)
            state <= EVENT;
          else if (!due[part] || !still_root)
            state <= IDLE;
        end
        EVENT: begin
          settle <= 2'd0;
          if (evt_valid[part])
            state <= SETTLE;
        end
        // the popped partition shows its next root as due only a few cycles after
        // the event, and choosing before that could send a later deadline first
        default: begin
          settle <= settle + 2'd1;
          if (settle == 2'd3)
            state <= IDLE;
        end
      endcase
    end
  end

  assign pop_valid = {4{(state == POP) & still_root}} & (4'b0001 << part);

  // event register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (state == EVENT && evt_valid[part] && evt_live[part])
      out_valid <= 1'b1;
    else if (exp_ready)
      out_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (state == EVENT && evt_valid[part] && evt_live[part])
      out_data <= {part, event_word};
  end

  assign exp_valid = out_valid;
  assign exp_data  = out_data;

endmodule
