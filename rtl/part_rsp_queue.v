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

  // head register drives the outputs, three entries wait behind it
  reg [WIDTH-1:0] head;
  reg             head_valid;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [WIDTH-1:0] entry2;
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [1:0]       waiting;

  wire take       = head_valid & ready;
  wire head_free  = ~head_valid | take;
  wire from_queue = head_free & (waiting != 2'd0);
  wire bypass     = head_free & (waiting == 2'd0) & push;
  wire enqueue    = push & ~bypass;

  wire [WIDTH-1:0] queue_data = (read_pointer == 2'd0) ? entry0 :
                                (read_pointer == 2'd1) ? entry1 : entry2;

  // head
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head       <= {WIDTH{1'b0}};
    end else begin
      if (head_free)
        head_valid <= (waiting != 2'd0) | push;
      if (from_queue)
        head <= queue_data;
      else if (bypass)
        head <= push_data;
    end
  end

  // entries behind the head
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      waiting       <= 2'd0;
    end else begin
      if (enqueue)
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      if (from_queue)
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      waiting <= waiting + {1'b0, enqueue} - {1'b0, from_queue};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= {WIDTH{1'b0}};
      entry1 <= {WIDTH{1'b0}};
      entry2 <= {WIDTH{1'b0}};
    end else if (enqueue) begin
      case (write_pointer)
        2'd0: entry0 <= push_data;
        2'd1: entry1 <= push_data;
        default: entry2 <= push_data;
      endcase
    end
  end

  assign valid = head_valid;
  assign data  = head;

  always @(posedge clk) begin
    if (rst_n)
      assert (!(enqueue && waiting == 2'd3 && !from_queue))
        else $error("part_rsp_queue: push into a full queue");
  end

endmodule
