module viterbi_acs (
  input      [63:0] metric,
  input      [7:0]  bm0,
  input      [7:0]  bm1,
  input             hold_zero,
  output     [79:0] raw,
  output     [7:0]  decision
);

  // branch costs
  wire signed [8:0] plus0  = {bm0[7], bm0};
  wire signed [8:0] plus1  = {bm1[7], bm1};
  wire signed [8:0] minus0 = -plus0;
  wire signed [8:0] minus1 = -plus1;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : state

      // the pair from predecessor {0, s[2:1]} is 00 or 11 (bm0) when s[1] is 0 and 01 or 10
      // (bm1) otherwise, and the pair from {1, s[2:1]} is its complement
      localparam [2:0] NEXT = s;
      localparam [0:0] PARITY = ^NEXT;
      wire signed [8:0] cost_zero = NEXT[1] ? (PARITY ? plus1 : minus1) : (PARITY ? plus0 : minus0);
      wire signed [8:0] cost_one  = NEXT[1] ? (PARITY ? minus1 : plus1) : (PARITY ? minus0 : plus0);

      wire signed [9:0] metric_zero = {2'b00, metric[8*(s>>1) +: 8]};
      wire signed [9:0] metric_one  = {2'b00, metric[8*((s>>1)+4) +: 8]};
      wire signed [9:0] path_zero = metric_zero + cost_zero;
      wire signed [9:0] path_one  = metric_one + cost_one;

      wire pick_one = ~hold_zero & (path_one < path_zero);
      wire signed [9:0] best = pick_one ? path_one : path_zero;

      assign decision[s] = pick_one;
      assign raw[10*s +: 10] = best;

    end
  endgenerate

endmodule
