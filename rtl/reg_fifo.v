module reg_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH_LOG2 = 3
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  push,
  input      [WIDTH-1:0] push_data,
  input                  pop,
  output     [WIDTH-1:0] head,
  output                 empty,
  output                 full,
  output [DEPTH_LOG2:0]  used
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  wire [WIDTH*DEPTH-1:0] entry;
  reg  [DEPTH_LOG2:0]    write_pointer;
  reg  [DEPTH_LOG2:0]    read_pointer;

  wire [DEPTH_LOG2-1:0] write_index = write_pointer[DEPTH_LOG2-1:0];
  wire [DEPTH_LOG2-1:0] read_index = read_pointer[DEPTH_LOG2-1:0];

  assign empty = (write_pointer == read_pointer);
  assign full = (write_index == read_index) && (write_pointer[DEPTH_LOG2] != read_pointer[DEPTH_LOG2]);
  assign head = entry[WIDTH*read_index +: WIDTH];
  assign used = write_pointer - read_pointer;

  // storage without reset, read only behind the pointers
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : storage
      wire entry_clk;

      clock_gate u_gate (
        .enable      (push && (write_index == e)),
        .test_enable (scan_en),
        .clk_in      (clk),
        .clk_out     (entry_clk)
      );

      reg [WIDTH-1:0] value;

      always @(posedge entry_clk)
        value <= push_data;

      assign entry[WIDTH*e +: WIDTH] = value;
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
      read_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end

  // checks start on the first edge after reset
  reg checking;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always @(posedge clk)
    if (checking) begin
      assert (!(push && full && !pop)) else $error("reg_fifo: push while full");
      assert (!(pop && empty)) else $error("reg_fifo: pop while empty");
    end

endmodule
