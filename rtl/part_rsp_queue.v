module part_rsp_queue #(
  parameter WIDTH = 27
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  output             valid,
  input              ready,
  output [WIDTH-1:0] data
);

  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [WIDTH-1:0] entry2;
  reg [WIDTH-1:0] entry3;
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [2:0]       fill;

  wire take = valid & ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (take)
        read_pointer <= read_pointer + 2'd1;
      fill <= fill + {2'd0, push} - {2'd0, take};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= {WIDTH{1'b0}};
      entry1 <= {WIDTH{1'b0}};
      entry2 <= {WIDTH{1'b0}};
      entry3 <= {WIDTH{1'b0}};
    end else if (push) begin
      case (write_pointer)
        2'd0: entry0 <= push_data;
        2'd1: entry1 <= push_data;
        2'd2: entry2 <= push_data;
        default: entry3 <= push_data;
      endcase
    end
  end

  assign valid = (fill != 3'd0);
  assign data  = (read_pointer == 2'd0) ? entry0 :
                 (read_pointer == 2'd1) ? entry1 :
                 (read_pointer == 2'd2) ? entry2 : entry3;

  always @(posedge clk) begin
    if (rst_n)
      assert (!(push && fill == 3'd4 && !take))
        else $error("part_rsp_queue: push into a full queue");
  end

endmodule
