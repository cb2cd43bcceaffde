module jtag_tap (
  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output        tdo,
  output        bist_request,
  input         bist_running,
  input         bist_done,
  input  [15:0] bist_length,
  input  [27:0] bist_fail
);

  localparam [31:0] IDCODE_VALUE = 32'h15843001;

  localparam [3:0] IDCODE      = 4'h1;
  localparam [3:0] BIST_START  = 4'h8;
  localparam [3:0] BIST_STATUS = 4'h9;
  localparam [3:0] BIST_SELECT = 4'hA;
  localparam [3:0] BIST_RESULT = 4'hB;

  localparam [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam [3:0] SELECT_DR        = 4'h2;
  localparam [3:0] CAPTURE_DR       = 4'h3;
  localparam [3:0] SHIFT_DR         = 4'h4;
  localparam [3:0] EXIT1_DR         = 4'h5;
  localparam [3:0] PAUSE_DR         = 4'h6;
  localparam [3:0] EXIT2_DR         = 4'h7;
  localparam [3:0] UPDATE_DR        = 4'h8;
  localparam [3:0] SELECT_IR        = 4'h9;
  localparam [3:0] CAPTURE_IR       = 4'hA;
  localparam [3:0] SHIFT_IR         = 4'hB;
  localparam [3:0] EXIT1_IR         = 4'hC;
  localparam [3:0] PAUSE_IR         = 4'hD;
  localparam [3:0] EXIT2_IR         = 4'hE;
  localparam [3:0] UPDATE_IR        = 4'hF;

  // controller
  reg [3:0] state;
  reg [3:0] next_state;

  always @* begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // bist levels from the core clock
  wire running_seen;
  wire done_seen;

  sync_2ff u_running_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_running),
    .q     (running_seen)
  );

  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  // instruction register
  reg [3:0] ir;
  reg [3:0] ir_shift;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir       <= IDCODE;
      ir_shift <= 4'd0;
    end else begin
      if (state == TEST_LOGIC_RESET)
        ir <= IDCODE;
      else if (state == UPDATE_IR)
        ir <= ir_shift;
      if (state == CAPTURE_IR)
        ir_shift <= 4'b0001;
      else if (state == SHIFT_IR)
        ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // results are read only while a completed run is seen and none in progress; the core holds them still then,
  // through its own reset too, and a result that is not done reads as zero
  reg  [4:0]  select;
  wire        settled = ~running_seen & done_seen;
  wire        macro_exists = (select < 5'd28);
  wire        tested = settled & macro_exists;
  wire [31:0] fail_by_select = {4'd0, bist_fail};
  wire        failed = tested & fail_by_select[select];
  wire [15:0] length = settled ? bist_length : 16'd0;

  // data registers share one shift register
  reg [31:0] dr;
  reg        request;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr      <= 32'd0;
      select  <= 5'd0;
      request <= 1'b0;
    end else begin
      if (state == CAPTURE_DR) begin
        case (ir)
          IDCODE:      dr <= IDCODE_VALUE;
          BIST_STATUS: dr <= {14'd0, done_seen, running_seen, length};
          BIST_SELECT: dr <= {27'd0, select};
          BIST_RESULT: dr <= {30'd0, tested, failed};
          default:     dr <= 32'd0;
        endcase
      end else if (state == SHIFT_DR) begin
        case (ir)
          IDCODE:      dr <= {tdi, dr[31:1]};
          BIST_STATUS: dr <= {14'd0, tdi, dr[17:1]};
          BIST_SELECT: dr <= {27'd0, tdi, dr[4:1]};
          BIST_RESULT: dr <= {30'd0, tdi, dr[1]};
          default:     dr <= {31'd0, tdi};
        endcase
      end

      if (state == UPDATE_DR && ir == BIST_SELECT)
        select <= dr[4:0];

      // the request stays high for one tck period, long enough for the core to see it
      request <= (state == UPDATE_DR) && (ir == BIST_START) && dr[0];
    end
  end

  assign bist_request = request;

  // tdo moves on the falling edge
  reg  out;
  wire out_next = (state == SHIFT_DR) ? dr[0] : ((state == SHIFT_IR) ? ir_shift[0] : 1'b0);

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      out <= 1'b0;
    else
      out <= out_next;
  end

  // the constraints check trst_n recovery at this flop one falling edge late,
  // which holds only because it loads its reset value in Test-Logic-Reset
  always @(negedge tck) begin
    if (trst_n && state == TEST_LOGIC_RESET)
      assert (out_next == 1'b0)
        else $error("jtag_tap: tdo flop loads a non-reset value in Test-Logic-Reset");
  end

  assign tdo = out;

endmodule
