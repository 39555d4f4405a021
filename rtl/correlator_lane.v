module correlator_lane #(
  parameter LANE  = 0,
  parameter LANES = 8
) (
  input             clk,
  input             rst_n,
  input      [2:0]  phase,
  input      [4:0]  settled,
  input             upcoming_protocol,
  input             upcoming_le,
  input             upcoming_zb,
  input      [127:0] window,
  input      [63:0] older,
  input      [511:0] at_least,
  output reg [9:0]  sum,
  output            result_le,
  output            result_zb,
  output     [3:0]  result_level
);

  // chip k of each 802.15.4 symbol is bit 31-k, so the literals read as in the standard
  function [31:0] chip_sequence;
    input integer symbol;
    begin
      case (symbol)
        0:       chip_sequence = 32'b11011001110000110101001000101110;
        1:       chip_sequence = 32'b11101101100111000011010100100010;
        2:       chip_sequence = 32'b00101110110110011100001101010010;
        3:       chip_sequence = 32'b00100010111011011001110000110101;
        4:       chip_sequence = 32'b01010010001011101101100111000011;
        5:       chip_sequence = 32'b00110101001000101110110110011100;
        6:       chip_sequence = 32'b11000011010100100010111011011001;
        7:       chip_sequence = 32'b10011100001101010010001011101101;
        8:       chip_sequence = 32'b10001100100101100000011101111011;
        9:       chip_sequence = 32'b10111000110010010110000001110111;
        10:      chip_sequence = 32'b01111011100011001001011000000111;
        11:      chip_sequence = 32'b01110111101110001100100101100000;
        12:      chip_sequence = 32'b00000111011110111000110010010110;
        13:      chip_sequence = 32'b01100000011101111011100011001001;
        14:      chip_sequence = 32'b10010110000001110111101110001100;
        default: chip_sequence = 32'b11001001011000000111011110111000;
      endcase
    end
  endfunction

  // test kinds by number: 0..15 zb, 16 le_pre, 17..18 s8, 19..20 s2, then hypotheses
  function is_hypothesis;
    input integer test;
    begin
      is_hypothesis = (test >= 21);
    end
  endfunction

  function is_le_hypothesis;
    input integer test;
    begin
      is_le_hypothesis = (test >= 21) && ((test - 21) % 2 == 0);
    end
  endfunction

  function is_zb_hypothesis;
    input integer test;
    begin
      is_zb_hypothesis = (test >= 21) && ((test - 21) % 2 == 1);
    end
  endfunction

  function is_contiguous;
    input integer test;
    begin
      is_contiguous = (test >= 17) && (test <= 20);
    end
  endfunction

  function [3:0] threshold;
    input integer test;
    integer order;
    integer level;
    begin
      order = (test - 21) / 2;
      level = (order % 2 == 0) ? order / 2 + 1 : -(order / 2 + 1);
      if (test < 21)
        level = 0;
      else if (level > 7)
        level = 7;
      else if (level < -8)
        level = -8;
      threshold = level[3:0];
    end
  endfunction

  // weight of term k as {nonzero, negative}
  function [1:0] weight;
    input integer test;
    input integer k;
    integer symbol;
    integer chip;
    reg [31:0] chips;
    reg [15:0] pattern;
    reg same;
    reg one;
    begin
      weight = 2'b00;
      if (test < 16 || is_zb_hypothesis(test)) begin
        chip = 31 - k;
        chips = chip_sequence(test < 16 ? test : 0);
        if (chip != 0) begin
          same = (chips[31 - chip] == chips[32 - chip]);
          weight = {1'b1, ~(same ^ (chip % 2 == 0))};
        end
      end else if (test == 16 || is_le_hypothesis(test)) begin
        symbol = (63 - 2 * k) / 4;
        pattern = 16'b0011110000111100;
        one = pattern[15 - symbol];
        weight = {1'b1, ~one};
      end else if (test == 17 || test == 18) begin
        symbol = (31 - k) / 4;
        pattern = (test == 17) ? 16'b00110011 : 16'b00111100;
        one = pattern[7 - symbol];
        weight = {1'b1, ~one};
      end else if (k < 8) begin
        symbol = (7 - k) / 4;
        pattern = (test == 19) ? 16'b00 : 16'b01;
        one = pattern[1 - symbol];
        weight = {1'b1, ~one};
      end
    end
  endfunction

  function [31:0] nonzero_mask;
    input integer test;
    integer k;
    reg [1:0] w;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        w = weight(test, k);
        nonzero_mask[k] = w[1];
      end
    end
  endfunction

  function [31:0] negative_mask;
    input integer test;
    integer k;
    reg [1:0] w;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        w = weight(test, k);
        negative_mask[k] = w[0];
      end
    end
  endfunction

  // each inverted term is one short of its negation, so the count of negative weights is added back;
  // a hard term enters the tree as 0 or 1 and the sum is mapped back to +-1 terms by 2 s - sum of w
  function [7:0] sum_offset;
    input integer test;
    integer k;
    integer negatives;
    integer nonzeros;
    integer value;
    reg [1:0] w;
    begin
      negatives = 0;
      nonzeros = 0;
      for (k = 0; k < 32; k = k + 1) begin
        w = weight(test, k);
        negatives = negatives + w[0];
        nonzeros = nonzeros + w[1];
      end
      value = is_hypothesis(test) ? 4 * negatives - nonzeros : negatives;
      sum_offset = value[7:0];
    end
  endfunction

  // schedule of this lane, one entry per cycle
  localparam T0 = LANE;
  localparam T1 = LANES + LANE;
  localparam T2 = 2 * LANES + LANE;
  localparam T3 = 3 * LANES + LANE;
  localparam T4 = 4 * LANES + LANE;

  localparam [159:0] NONZERO = {nonzero_mask(T4), nonzero_mask(T3), nonzero_mask(T2), nonzero_mask(T1),
                                nonzero_mask(T0)};
  localparam [159:0] NEGATIVE = {negative_mask(T4), negative_mask(T3), negative_mask(T2), negative_mask(T1),
                                 negative_mask(T0)};
  localparam [39:0] OFFSET = {sum_offset(T4), sum_offset(T3), sum_offset(T2), sum_offset(T1), sum_offset(T0)};
  localparam [19:0] THRESHOLD = {threshold(T4), threshold(T3), threshold(T2), threshold(T1), threshold(T0)};
  localparam [4:0] CONTIGUOUS = {is_contiguous(T4), is_contiguous(T3), is_contiguous(T2), is_contiguous(T1),
                                 is_contiguous(T0)};
  localparam [4:0] HARD = {is_hypothesis(T4), is_hypothesis(T3), is_hypothesis(T2), is_hypothesis(T1),
                           is_hypothesis(T0)};
  localparam [4:0] LE_HYPOTHESIS = {is_le_hypothesis(T4), is_le_hypothesis(T3), is_le_hypothesis(T2),
                                    is_le_hypothesis(T1), is_le_hypothesis(T0)};
  localparam [4:0] ZB_HYPOTHESIS = {is_zb_hypothesis(T4), is_zb_hypothesis(T3), is_zb_hypothesis(T2),
                                    is_zb_hypothesis(T1), is_zb_hypothesis(T0)};
  localparam [4:0] PROTOCOL = ~HARD;

  // cycle c of the correlation runs in phase c + 1, and the controls with a wide fanout are registered
  // from the values of the next cycle
  wire [4:0] upcoming = 5'd1 << phase;

  // the cycle in the terms and the one in the second adder stage are the settled cycle rotated by two and one
  wire [4:0] cycle = {settled[2:0], settled[4:3]};
  wire [4:0] cycle_last = {settled[3:0], settled[4]};

  reg       active;
  reg       contiguous;
  reg       hard;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      contiguous <= 1'b0;
      hard <= 1'b0;
    end else begin
      active <= |(upcoming & ((PROTOCOL & {5{upcoming_protocol}}) | (LE_HYPOTHESIS & {5{upcoming_le}}) |
                              (ZB_HYPOTHESIS & {5{upcoming_zb}})));
      contiguous <= |(upcoming & CONTIGUOUS);
      hard <= |(upcoming & HARD);
    end

  wire [31:0] nonzero = ({32{cycle[0]}} & NONZERO[31:0]) | ({32{cycle[1]}} & NONZERO[63:32]) |
                        ({32{cycle[2]}} & NONZERO[95:64]) | ({32{cycle[3]}} & NONZERO[127:96]) |
                        ({32{cycle[4]}} & NONZERO[159:128]);
  wire [31:0] negative = ({32{cycle[0]}} & NEGATIVE[31:0]) | ({32{cycle[1]}} & NEGATIVE[63:32]) |
                         ({32{cycle[2]}} & NEGATIVE[95:64]) | ({32{cycle[3]}} & NEGATIVE[127:96]) |
                         ({32{cycle[4]}} & NEGATIVE[159:128]);
  wire [7:0] correction = ({8{cycle_last[0]}} & OFFSET[7:0]) | ({8{cycle_last[1]}} & OFFSET[15:8]) |
                         ({8{cycle_last[2]}} & OFFSET[23:16]) | ({8{cycle_last[3]}} & OFFSET[31:24]) |
                         ({8{cycle_last[4]}} & OFFSET[39:32]);
  wire       doubled = |(cycle_last & HARD);

  // terms, even positions m = 2k or contiguous m = k
  wire [127:0] term;

  genvar k;
  genvar c;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_term
      wire [3:0] even;
      if (k < 16) begin : g_window
        assign even = window[8 * k +: 4];
      end else begin : g_older
        assign even = older[4 * (k - 16) +: 4];
      end
      wire [3:0] value = contiguous ? window[4 * k +: 4] : even;
      wire [4:0] pick;
      for (c = 0; c < 5; c = c + 1) begin : g_pick
        assign pick[c] = at_least[16 * k + $signed(THRESHOLD[4 * c +: 4]) + 8];
      end
      wire       above = |(cycle & HARD & pick);
      wire [3:0] operand = hard ? {3'b000, above} : value;
      assign term[4 * k +: 4] = (nonzero[k] & active) ? (operand ^ {4{negative[k]}}) : 4'b0000;
    end
  endgenerate

  // balanced adder tree, registered after the octets
  wire [79:0] pair;
  wire [47:0] quad;
  wire [27:0] octet;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_pair
      assign pair[5 * i +: 5] = $signed(term[8 * i +: 4]) + $signed(term[8 * i + 4 +: 4]);
    end
    for (i = 0; i < 8; i = i + 1) begin : g_quad
      assign quad[6 * i +: 6] = $signed(pair[10 * i +: 5]) + $signed(pair[10 * i + 5 +: 5]);
    end
    for (i = 0; i < 4; i = i + 1) begin : g_octet
      assign octet[7 * i +: 7] = $signed(quad[12 * i +: 6]) + $signed(quad[12 * i + 6 +: 6]);
    end
  endgenerate

  reg [27:0] octet_sum;
  reg        summing;

  always @(posedge clk)
    if (active)
      octet_sum <= octet;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      summing <= 1'b0;
    else
      summing <= active;

  wire [15:0] half;

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_half
      assign half[8 * i +: 8] = $signed(octet_sum[14 * i +: 7]) + $signed(octet_sum[14 * i + 7 +: 7]);
    end
  endgenerate

  wire [8:0] total = $signed(half[7:0]) + $signed(half[15:8]);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sum <= 10'd0;
    else if (summing)
      sum <= (doubled ? {total, 1'b0} : {total[8], total}) + {{2{correction[7]}}, correction};

  // kind of the test in sum, two cycles later
  assign result_le = |(settled & LE_HYPOTHESIS);
  assign result_zb = |(settled & ZB_HYPOTHESIS);
  assign result_level = ({4{settled[0]}} & THRESHOLD[3:0]) | ({4{settled[1]}} & THRESHOLD[7:4]) |
                        ({4{settled[2]}} & THRESHOLD[11:8]) | ({4{settled[3]}} & THRESHOLD[15:12]) |
                        ({4{settled[4]}} & THRESHOLD[19:16]);

endmodule
