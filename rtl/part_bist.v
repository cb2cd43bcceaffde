module part_bist #(
  parameter STATE_DEPTH = 512
) (
  input             clk,
  input             rst_n,
  input             start,
  output            finished,
  output reg        done,
  output reg [6:0]  fail,

  output            bist_en,
  output     [6:0]  bist_men,
  output            bist_wen,
  output            bist_ren,
  output     [8:0]  bist_addr,
  output     [63:0] bist_din,

  // registered read data by macro number
  input      [63:0] dout0,
  input      [63:0] dout1,
  input      [63:0] dout2,
  input      [63:0] dout3,
  input      [15:0] dout4,
  input      [63:0] dout5,
  input      [63:0] dout6
);

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] QUIET_IN  = 3'd1;
  localparam [2:0] ENABLE    = 3'd2;
  localparam [2:0] MARCH     = 3'd3;
  localparam [2:0] DISABLE   = 3'd4;
  localparam [2:0] QUIET_OUT = 3'd5;

  reg [2:0] state;
  reg       background;
  reg [2:0] element;
  reg       second;
  reg [8:0] address;

  // march c-: w0; r0 w1; r1 w0; down r0 w1; down r1 w0; r0
  wire two_ops    = (element != 3'd0) && (element != 3'd5);
  wire reading    = (element != 3'd0) && !second;
  wire writing    = (element == 3'd0) || second;
  wire value      = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  wire descending = (element == 3'd3) || (element == 3'd4);
  wire last_address = descending ? (address == 9'd0) : (address == 9'd511);
  wire next_descending = (element == 3'd2) || (element == 3'd3);
  wire last_element = (element == 3'd5) && background;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      background <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= QUIET_IN;
          background <= 1'b0;
          element    <= 3'd0;
          second     <= 1'b0;
          address    <= 9'd0;
        end
        QUIET_IN:
          state <= ENABLE;
        ENABLE:
          state <= MARCH;
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (last_element) begin
              state <= DISABLE;
            end else begin
              address <= next_descending ? 9'd511 : 9'd0;
              if (element == 3'd5) begin
                element    <= 3'd0;
                background <= 1'b1;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        DISABLE:
          state <= QUIET_OUT;
        default:
          state <= IDLE;
      endcase
    end
  end

  // every macro only below its depth
  wire       marching = (state == MARCH);
  wire [6:0] in_depth = {address < 9'd256, address < 9'd64, address < STATE_DEPTH, {4{address < 9'd256}}};
  wire [63:0] pattern = background ? {32{2'b01}} : 64'd0;

  assign bist_en   = (state == ENABLE) || (state == MARCH) || (state == DISABLE);
  assign bist_men  = {7{marching}} & in_depth;
  assign bist_wen  = marching & writing;
  assign bist_ren  = marching & reading;
  assign bist_addr = address;
  assign bist_din  = pattern ^ {64{value}};
  assign finished  = (state == QUIET_OUT);

  // read data reaches the wrappers' registers one cycle after the read edge
  reg [6:0] read_issued;
  reg [6:0] read_returned;
  reg [1:0] expect_issued;
  reg [1:0] expect_returned;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued     <= 7'd0;
      read_returned   <= 7'd0;
      expect_issued   <= 2'd0;
      expect_returned <= 2'd0;
    end else begin
      read_issued     <= bist_men & {7{bist_ren}};
      read_returned   <= read_issued;
      expect_issued   <= {value, background ^ value};
      expect_returned <= expect_issued;
    end
  end

  // every even bit holds one value and every odd bit the other
  function mismatch64;
    input [63:0] data;
    input [1:0]  expected;
    reg   [31:0] even;
    reg   [31:0] odd;
    integer b;
    begin
      for (b = 0; b < 32; b = b + 1) begin
        even[b] = data[2*b];
        odd[b]  = data[2*b+1];
      end
      mismatch64 = (expected[0] ? ~&even : |even) | (expected[1] ? ~&odd : |odd);
    end
  endfunction

  function mismatch16;
    input [15:0] data;
    input [1:0]  expected;
    reg   [7:0]  even;
    reg   [7:0]  odd;
    integer b;
    begin
      for (b = 0; b < 8; b = b + 1) begin
        even[b] = data[2*b];
        odd[b]  = data[2*b+1];
      end
      mismatch16 = (expected[0] ? ~&even : |even) | (expected[1] ? ~&odd : |odd);
    end
  endfunction

  wire [6:0] mismatch;

  assign mismatch[0] = mismatch64(dout0, expect_returned);
  assign mismatch[1] = mismatch64(dout1, expect_returned);
  assign mismatch[2] = mismatch64(dout2, expect_returned);
  assign mismatch[3] = mismatch64(dout3, expect_returned);
  assign mismatch[4] = mismatch16(dout4, expect_returned);
  assign mismatch[5] = mismatch64(dout5, expect_returned);
  assign mismatch[6] = mismatch64(dout6, expect_returned);

  // sticky results of the last run
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 7'd0;
    end else if (start && state == IDLE) begin
      done <= 1'b0;
      fail <= 7'd0;
    end else begin
      fail <= fail | (read_returned & mismatch);
      if (finished)
        done <= 1'b1;
    end
  end

endmodule
