module bist_seq (
  input         clk,
  input         rst_n,
  input         start_request,
  input         request_idle,
  input  [3:0]  part_ready,
  input  [3:0]  part_bist_busy,
  input  [3:0]  part_bist_done,
  input  [27:0] part_bist_fail,
  output        bist_start,
  output        hold_ports,
  output        running,
  output        done,
  output        failed,
  output [15:0] length,
  output [27:0] fail
);

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] HOLD  = 3'd1;
  localparam [2:0] DRAIN = 3'd2;
  localparam [2:0] START = 3'd3;
  localparam [2:0] RUN   = 3'd4;

  // start level from the tap; the reset value of one makes a level that is
  // already high at release look old, so only a rise seen after a low starts
  wire request_seen;
  reg  request_last;

  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_seen)
  );

  wire request_rise = request_seen & ~request_last;

  reg  [2:0]  state;
  reg         start_pulse;
  reg  [3:0]  seen_busy;
  reg  [15:0] count;
  reg         run_flag;
  reg         done_flag;
  reg  [15:0] length_result;
  reg  [27:0] fail_result;
  wire [15:0] count_next = (count == 16'hffff) ? count : count + 16'd1;
  wire        finished = seen_busy == 4'b1111 && part_bist_busy == 4'b0000 && part_bist_done == 4'b1111;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last  <= 1'b1;
      state         <= IDLE;
      start_pulse   <= 1'b0;
      seen_busy     <= 4'd0;
      count         <= 16'd0;
      run_flag      <= 1'b0;
      done_flag     <= 1'b0;
    end else begin
      request_last <= request_seen;
      start_pulse  <= 1'b0;
      if (run_flag)
        count <= count_next;
      case (state)
        IDLE: begin
          if (request_rise) begin
            state     <= HOLD;
            count     <= 16'd0;
            run_flag  <= 1'b1;
            done_flag <= 1'b0;
          end
        end
        // the port hold takes a cycle to reach the ports
        HOLD: state <= DRAIN;
        DRAIN: begin
          if (request_idle && part_ready == 4'b1111) begin
            state       <= START;
            start_pulse <= 1'b1;
          end
        end
        START: begin
          state     <= RUN;
          seen_busy <= 4'd0;
        end
        RUN: begin
          seen_busy <= seen_busy | part_bist_busy;
          if (finished) begin
            state         <= IDLE;
            run_flag      <= 1'b0;
            done_flag     <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // The TAP reads the results while it sees done high, which it may still do for two tck edges after the core
  // reset has cleared done. So the core reset leaves them, and they change only at the end of a run, when done
  // rises; a run that is abandoned leaves them too, and done low hides them.
  always @(posedge clk) begin
    if (state == RUN && finished) begin
      length_result <= count_next;
      fail_result   <= part_bist_fail;
    end
  end

  assign bist_start = start_pulse;
  assign hold_ports = run_flag;
  assign running    = run_flag;
  assign done       = done_flag;
  assign failed     = done_flag & (fail_result != 28'd0);
  assign length     = length_result;
  assign fail       = fail_result;

endmodule
