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
  wire [3:0] counted;
  wire [17:0] term [0:3];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_term
      assign estimate[p] = beat_valid[p] && beat_type[2*p+1 -: 2] == 2'd0;
      assign counted[p] = estimate[p] && track_en;
      assign term[p] = counted[p] ? {{2{beat_data[16*p+15]}}, beat_data[16*p+15 -: 16]} : 18'd0;
    end
  endgenerate

  // two pair sums here and their total in the next stage, to keep the adders apart
  reg               sum_valid;
  reg               sum_counted;
  reg signed [17:0] sum_low;
  reg signed [17:0] sum_high;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= |estimate;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sum_counted <= 1'b0;
    else
      sum_counted <= |counted;

  always @(posedge clk) begin
    sum_low <= term[0] + term[1];
    sum_high <= term[2] + term[3];
  end

  // running sum, saturating at 31 bits
  reg               sum_applied;
  reg               fc_update;
  reg signed [30:0] accumulator;

  // carry-save addition, then a carry-select sum, to keep the carry chain of this loop short
  wire [31:0] term_low = {{14{sum_low[17]}}, sum_low};
  wire [31:0] term_high = {{14{sum_high[17]}}, sum_high};
  wire [31:0] term_running = {accumulator[30], accumulator};
  wire [31:0] partial = term_low ^ term_high ^ term_running;
  wire [30:0] majority = (term_low[30:0] & term_high[30:0]) | (term_low[30:0] & term_running[30:0])
                        | (term_high[30:0] & term_running[30:0]);
  wire [31:0] carry = {majority, 1'b0};

  wire [16:0] total_low = partial[15:0] + carry[15:0];
  wire [15:0] total_high_plain = partial[31:16] + carry[31:16];
  wire [15:0] total_high_carried = partial[31:16] + carry[31:16] + 16'd1;
  wire [31:0] total = {total_low[16] ? total_high_carried : total_high_plain, total_low[15:0]};
  wire               total_above = !total[31] && total[30];
  wire               total_below = total[31] && !total[30];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_applied <= 1'b0;
      fc_update <= 1'b0;
      accumulator <= 31'd0;
    end else begin
      sum_applied <= sum_valid;
      fc_update <= sum_counted;
      if (sum_valid)
        accumulator <= total_above ? 31'h3fffffff : total_below ? 31'h40000000 : total[30:0];
    end

  // correction, saturating at 16 bits
  wire signed [30:0] scaled = accumulator >>> track_shift;
  wire               above = !scaled[30] && scaled[29:15] != 15'h0000;
  wire               below = scaled[30] && scaled[29:15] != 15'h7fff;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fc_valid <= 1'b0;
      fc_value <= 16'd0;
    end else begin
      fc_valid <= sum_applied;
      if (fc_update)
        fc_value <= above ? 16'h7fff : below ? 16'h8000 : scaled[15:0];
    end

endmodule
