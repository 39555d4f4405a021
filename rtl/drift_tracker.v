module drift_tracker (
  input             clk,
  input             rst_n,
  input      [3:0]  beat_valid,
  input      [7:0]  beat_type,
  input      [63:0] beat_data,
  input             track_en,
  input      [3:0]  track_shift,
  output reg        fc_valid,
  output reg [15:0] fc_value
);

  // estimates of this cycle
  wire [3:0] estimate;
  wire [17:0] term [0:3];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_term
      assign estimate[p] = beat_valid[p] && beat_type[2*p+1 -: 2] == 2'd0;
      assign term[p] = estimate[p] ? {{2{beat_data[16*p+15]}}, beat_data[16*p+15 -: 16]} : 18'd0;
    end
  endgenerate

  // two pair sums here and their total with the gain in the next stage, to keep the adders apart
  reg               sum_valid;
  reg signed [17:0] sum_low;
  reg signed [17:0] sum_high;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= |estimate;

  always @(posedge clk) begin
    sum_low <= term[0] + term[1];
    sum_high <= term[2] + term[3];
  end

  // loop gain
  reg               step_valid;
  reg signed [17:0] step;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= sum_valid;

  wire signed [17:0] sum = sum_low + sum_high;

  always @(posedge clk)
    step <= track_en ? sum >>> track_shift : 18'sd0;

  // correction, saturating at 16 bits
  wire signed [18:0] total = {{3{fc_value[15]}}, fc_value} + {step[17], step};
  wire               above = !total[18] && total[17:15] != 3'b000;
  wire               below = total[18] && total[17:15] != 3'b111;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fc_valid <= 1'b0;
      fc_value <= 16'd0;
    end else begin
      fc_valid <= step_valid;
      if (step_valid)
        fc_value <= above ? 16'h7fff : below ? 16'h8000 : total[15:0];
    end

endmodule
