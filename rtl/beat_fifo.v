module beat_fifo #(
  parameter WIDTH = 20
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output reg         not_empty,
  output [WIDTH-1:0] head
);

  reg [WIDTH-1:0] entry [0:3];
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [2:0]       count;

  wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

  assign head = entry[read_pointer];

  always @(posedge clk)
    if (push)
      entry[write_pointer] <= push_data;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      not_empty <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count_next;
      not_empty <= count_next != 3'd0;
    end

  always @(posedge clk) begin
    if (count == 3'd4 && !pop)
      assert (!push) else $error("beat_fifo: push into a full queue");
    if (count == 3'd0)
      assert (!pop) else $error("beat_fifo: pop from an empty queue");
  end

endmodule
