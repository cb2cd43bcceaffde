module two_entry_queue #(
  parameter WIDTH = 64
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  output             full
);

  reg             head_full;
  reg             tail_full;
  reg [WIDTH-1:0] head_word;
  reg [WIDTH-1:0] tail_word;

  // occupancy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end else if (pop) begin
      head_full <= tail_full | push;
      tail_full <= 1'b0;
    end else if (push) begin
      head_full <= 1'b1;
      tail_full <= head_full;
    end
  end

  // words
  always @(posedge clk) begin
    if (pop)
      head_word <= tail_full ? tail_word : push_data;
    else if (push && !head_full)
      head_word <= push_data;
    if (push && !pop && head_full)
      tail_word <= push_data;
  end

  assign head_valid = head_full;
  assign head_data  = head_word;
  assign full       = tail_full;

  // the caller pushes only while not full and pops only a valid head
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && tail_full))
        else $error("two_entry_queue: push while full");
      assert (!(pop && !head_full))
        else $error("two_entry_queue: pop while empty");
    end
  end

endmodule
