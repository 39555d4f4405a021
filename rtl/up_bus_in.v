module up_bus_in (
  input             clk,
  input             rst_n,
  input             up_valid,
  input      [1:0]  up_type,
  input      [2:0]  up_slot,
  input      [15:0] up_data,
  input             up_last,
  output reg        beat_valid,
  output reg [1:0]  beat_type,
  output reg [2:0]  beat_slot,
  output reg [15:0] beat_data,
  output reg        beat_last
);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= up_valid;

  always @(posedge clk) begin
    beat_type <= up_type;
    beat_slot <= up_slot;
    beat_data <= up_data;
    beat_last <= up_last;
  end

endmodule
