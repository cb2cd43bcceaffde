module expiry_merge (
  input          clk,
  input          rst_n,
  input          tick,
  output [15:0]  now,
  input  [3:0]   root_valid,
  input  [3:0]   root_due,
  input  [63:0]  root_deadline,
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
  reg [15:0] count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
      count  <= 16'd0;
    end else begin
      tick_q <= tick;
      if (tick_q)
        count <= count + 16'd1;
    end
  end

  assign now = count;

  // earliest due root, lower partition on a tie
  wire [3:0]  due = root_valid & root_due;
  wire [15:0] deadline0 = root_deadline[15:0];
  wire [15:0] deadline1 = root_deadline[31:16];
  wire [15:0] deadline2 = root_deadline[47:32];
  wire [15:0] deadline3 = root_deadline[63:48];

  wire [15:0] difference10 = deadline1 - deadline0;
  wire [15:0] difference32 = deadline3 - deadline2;
  wire        pick1 = due[1] & (~due[0] | difference10[15]);
  wire        pick3 = due[3] & (~due[2] | difference32[15]);
  wire        low_due  = due[0] | due[1];
  wire        high_due = due[2] | due[3];
  wire [15:0] low_deadline  = pick1 ? deadline1 : deadline0;
  wire [15:0] high_deadline = pick3 ? deadline3 : deadline2;

  wire [15:0] difference_high = high_deadline - low_deadline;
  wire        pick_high = high_due & (~low_due | difference_high[15]);
  wire [1:0]  earliest  = pick_high ? {1'b1, pick3} : {1'b0, pick1};
  wire        any_due   = low_due | high_due;

  // one pop at a time, and only while the output register is free
  reg  [1:0]  state;
  reg  [1:0]  part;
  reg  [1:0]  settle;
  reg  [15:0] chosen;
  reg         still_root;
  reg         out_valid;
  reg  [31:0] out_data;
  wire [29:0] event_word = evt_data[30*part +: 30];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      part       <= 2'd0;
      settle     <= 2'd0;
      chosen     <= 16'd0;
      still_root <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          still_root <= 1'b1;
          if (any_due && !out_valid) begin
            part   <= earliest;
            chosen <= pick_high ? high_deadline : low_deadline;
            state  <= POP;
          end
        end
        POP: begin
          // A bist run may empty the heap under a pending pop, and a stale root may leave unasked.
          // The root can change only on a partition's issue edge, so the registered compare is in time.
          still_root <= (root_deadline[16*part +: 16] == chosen);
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
