module correlator_bank #(
  parameter LANES = 8
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [2:0]   phase,

  input              sample_start,
  input      [2:0]   sample_slot,

  input              soft_valid,
  input      [2:0]   soft_slot,
  input      [3:0]   soft_value,

  input      [5:0]   search_le,
  input      [5:0]   search_zb,

  output reg         hist_ce,
  output reg         hist_we,
  output reg [8:0]   hist_addr,
  output     [31:0]  hist_wdata,
  output     [31:0]  hist_wmask,
  input      [31:0]  hist_rdata,

  output reg         res_valid,
  output reg [2:0]   res_slot,
  output reg [3:0]   res_soft,
  output     [9:0]   res_zb0,
  output reg [3:0]   res_symbol,
  output     [9:0]   res_le_pre,
  output     [9:0]   res_s8_0,
  output     [9:0]   res_s8_1,
  output     [9:0]   res_s2_0,
  output     [9:0]   res_s2_1,
  output reg         res_hle_valid,
  output reg [6:0]   res_hle_value,
  output reg [3:0]   res_hle_h,
  output reg         res_hzb_valid,
  output reg [6:0]   res_hzb_value,
  output reg [3:0]   res_hzb_h
);

  localparam SLOTS = 6;
  localparam FIRST_LE = 21 / LANES;
  localparam FIRST_ZB = 22 / LANES;

  // history rows of a slot, 8 words at an 8-word boundary inside its 85 words
  function [5:0] history_block;
    input [2:0] slot;
    begin
      case (slot)
        3'd0:    history_block = 6'd0;
        3'd1:    history_block = 6'd11;
        3'd2:    history_block = 6'd22;
        3'd3:    history_block = 6'd32;
        3'd4:    history_block = 6'd43;
        default: history_block = 6'd54;
      endcase
    end
  endfunction

  // sample count of each slot
  reg  [6*SLOTS-1:0] count_all;
  reg  [SLOTS-1:0]   filled;

  wire [5:0] count_now = count_all[6 * sample_slot +: 6];

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_count
      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          count_all[6 * s +: 6] <= 6'd0;
        else if (sample_start && sample_slot == s)
          count_all[6 * s +: 6] <= count_all[6 * s +: 6] + 6'd1;

      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          filled[s] <= 1'b0;
        else if (sample_start && sample_slot == s && count_all[6 * s +: 6] == 6'd63)
          filled[s] <= 1'b1;
    end
  endgenerate

  // sample in fetch, phase 0 to the next phase 0
  reg        fetch_valid;
  reg [2:0]  fetch_slot;
  reg [5:0]  fetch_count;
  reg        fetch_filled;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_slot <= 3'd0;
      fetch_count <= 6'd0;
      fetch_filled <= 1'b0;
    end else if (phase == 3'd0) begin
      fetch_valid <= sample_start;
      fetch_slot <= sample_slot;
      fetch_count <= count_now;
      fetch_filled <= filled[sample_slot];
    end

  // entries of one parity, the older window is entries entry-31 to entry-16
  wire [4:0] entry = fetch_count[5:1];
  wire [4:0] oldest = entry + 5'd1;
  wire [2:0] offset = oldest[2:0];
  wire [4:0] oldest_now = count_now[5:1] + 5'd1;
  wire [5:0] block_now = history_block(sample_slot);

  // history port: three reads in phases 1 to 3, the write of the soft value in the next phase 0
  reg [7:0] nibble;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hist_ce <= 1'b0;
      hist_we <= 1'b0;
      hist_addr <= 9'd0;
      nibble <= 8'd0;
    end else begin
      case (phase)
        3'd0: begin
          hist_ce <= sample_start;
          hist_we <= 1'b0;
          hist_addr <= {block_now, count_now[0], oldest_now[4:3]};
        end
        3'd1: hist_addr[1:0] <= hist_addr[1:0] + 2'd1;
        3'd2: hist_addr[1:0] <= hist_addr[1:0] + 2'd1;
        3'd3: hist_ce <= 1'b0;
        default: begin
          hist_ce <= fetch_valid;
          hist_we <= fetch_valid;
          hist_addr[1:0] <= entry[4:3];
          nibble <= 8'd1 << entry[2:0];
        end
      endcase
    end

  assign hist_wdata = {8{soft_value}};

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_mask
      assign hist_wmask[4 * n +: 4] = {4{nibble[n]}};
    end
  endgenerate

  // older values, words arrive in phases 3, 4 and 0
  wire [63:0] doubled = {hist_rdata, hist_rdata};
  wire [63:0] shifted = doubled >> {offset, 2'b00};
  wire [31:0] rotated = shifted[31:0];

  reg  [63:0] stage;
  reg  [63:0] older;

  genvar r;
  generate
    for (r = 0; r < 16; r = r + 1) begin : g_older
      wire [4:0] position = offset + r;
      wire       later = (position[4:3] != 2'd0);
      wire       last = position[4];
      wire       known = fetch_filled | (fetch_count >= 32 + 2 * (15 - r));

      always @(posedge clk)
        if (fetch_valid && (phase == 3'd3 || (phase == 3'd4 && later)))
          stage[4 * r +: 4] <= rotated[4 * (r % 8) +: 4];

      // values older than the first sample of the slot read as 0
      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          older[4 * (15 - r) +: 4] <= 4'd0;
        else if (fetch_valid && phase == 3'd0)
          older[4 * (15 - r) +: 4] <= known ? (last ? rotated[4 * (r % 8) +: 4] : stage[4 * r +: 4]) : 4'd0;
    end
  endgenerate

  // window register file, newest value in nibble 0
  reg  [SLOTS-1:0]     fetch_select;
  reg  [SLOTS-1:0]     corr_select;
  reg  [128*SLOTS-1:0] window;
  wire [SLOTS-1:0]     window_clock;
  wire [127:0]         window_pick [0:SLOTS];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      fetch_select <= {SLOTS{1'b0}};
    else if (phase == 3'd0)
      fetch_select <= sample_start ? (1 << sample_slot) : {SLOTS{1'b0}};

  // the slot in correlation reads its window in place, which holds until the next phase 0 edge
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      corr_select <= {SLOTS{1'b0}};
    else if (phase == 3'd0)
      corr_select <= fetch_select;

  assign window_pick[0] = 128'd0;

  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_window
      clock_gate u_gate (
        .enable      (phase == 3'd0 && fetch_select[s]),
        .test_enable (scan_en),
        .clk_in      (clk),
        .clk_out     (window_clock[s])
      );

      always @(posedge window_clock[s] or negedge rst_n)
        if (!rst_n)
          window[128 * s +: 128] <= 128'd0;
        else
          window[128 * s +: 128] <= {window[128 * s +: 124], soft_value};

      assign window_pick[s + 1] = window_pick[s] | ({128{corr_select[s]}} & window[128 * s +: 128]);
    end
  endgenerate

  // sample in correlation, phase 1 to the next phase 0
  reg         corr_valid;
  reg [2:0]   corr_slot;
  reg         corr_le;
  reg         corr_zb;

  wire [127:0] corr_window = window_pick[SLOTS];

  wire        start = (phase == 3'd0);
  wire        corr_valid_next = start ? fetch_valid : corr_valid;
  wire        corr_le_next = start ? fetch_valid & search_le[fetch_slot] : corr_le;
  wire        corr_zb_next = start ? fetch_valid & search_zb[fetch_slot] : corr_zb;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_slot <= 3'd0;
      corr_le <= 1'b0;
      corr_zb <= 1'b0;
    end else begin
      corr_valid <= corr_valid_next;
      corr_le <= corr_le_next;
      corr_zb <= corr_zb_next;
      if (start)
        corr_slot <= fetch_slot;
    end

  // correlation cycle whose result is in the lane registers, cycle c runs in phase c + 1 and settles
  // two cycles later
  reg  [4:0] settled;
  wire [4:0] settled_next = (phase == 3'd0) ? 5'b01000 : (phase == 3'd1) ? 5'b10000 : 5'd1 << (phase - 3'd2);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      settled <= 5'd0;
    else
      settled <= settled_next;

  // hard decisions of the even positions against every threshold, shared by the lanes
  wire [511:0] at_least;

  genvar k;
  genvar j;
  genvar d;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_even
      wire [3:0] value;
      if (k < 16) begin : g_window
        assign value = corr_window[8 * k +: 4];
      end else begin : g_older
        assign value = older[4 * (k - 16) +: 4];
      end
      for (j = 0; j < 16; j = j + 1) begin : g_level
        assign at_least[16 * k + j] = ($signed(value) >= j - 8);
      end
    end
  endgenerate

  // lanes
  wire [10*LANES-1:0] lane_sum;
  wire [LANES-1:0]    lane_le;
  wire [LANES-1:0]    lane_zb;
  wire [4*LANES-1:0]  lane_level;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      correlator_lane #(
        .LANE  (l),
        .LANES (LANES)
      ) u_lane (
        .clk               (clk),
        .rst_n             (rst_n),
        .phase             (phase),
        .settled           (settled),
        .upcoming_protocol (corr_valid_next),
        .upcoming_le       (corr_le_next),
        .upcoming_zb       (corr_zb_next),
        .window            (corr_window),
        .older             (older),
        .at_least          (at_least),
        .sum               (lane_sum[10 * l +: 10]),
        .result_le         (lane_le[l]),
        .result_zb         (lane_zb[l]),
        .result_level      (lane_level[4 * l +: 4])
      );
    end
  endgenerate

  // sample in collection, phase 3 to the next phase 2
  reg       post_valid;
  reg [2:0] post_slot;
  reg [3:0] post_soft;
  reg       post_le;
  reg       post_zb;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_slot <= 3'd0;
      post_soft <= 4'd0;
      post_le <= 1'b0;
      post_zb <= 1'b0;
    end else if (phase == 3'd2) begin
      post_valid <= corr_valid;
      post_slot <= corr_slot;
      post_soft <= corr_window[3:0];
      post_le <= corr_le;
      post_zb <= corr_zb;
    end

  // protocol tests zb[0] and 16 to 20, each from one lane in one cycle
  wire [59:0] protocol;

  genvar t;
  generate
    for (t = 0; t < 6; t = t + 1) begin : g_protocol
      localparam integer TEST = (t == 0) ? 0 : 15 + t;
      reg [9:0] value;

      always @(posedge clk)
        if (post_valid && settled[TEST / LANES])
          value <= lane_sum[10 * (TEST % LANES) +: 10];

      assign protocol[10 * t +: 10] = value;
    end
  endgenerate

  assign res_zb0 = protocol[9:0];
  assign res_le_pre = protocol[19:10];
  assign res_s8_0 = protocol[29:20];
  assign res_s8_1 = protocol[39:30];
  assign res_s2_0 = protocol[49:40];
  assign res_s2_1 = protocol[59:50];

  // the 802.15.4 symbol decision, the largest zb test with the lowest number on a tie, is folded in as the
  // zb tests settle, so only the running best is kept
  function [4:0] zb_cycles;
    input integer lane;
    integer c;
    begin
      for (c = 0; c < 5; c = c + 1)
        zb_cycles[c] = (lane < LANES) && (c * LANES + lane < 16);
    end
  endfunction

  wire [16*15-1:0] sym_node [0:4];

  // the leaf flags come from flip-flops of their own rather than from the wide settled fanout
  generate
    for (l = 0; l < 16; l = l + 1) begin : g_sym_leaf
      if (l < LANES) begin : g_used
        localparam [4:0] CYCLES = zb_cycles(l);
        localparam [3:0] FIRST = l;
        localparam [3:0] SECOND = LANES + l;
        localparam [3:0] THIRD = 2 * LANES + l;
        wire [3:0] number = ({4{settled[0]}} & FIRST) | ({4{settled[1]}} & SECOND) | ({4{settled[2]}} & THIRD);
        reg        live;

        always @(posedge clk or negedge rst_n)
          if (!rst_n)
            live <= 1'b0;
          else
            live <= |(settled_next & CYCLES);

        assign sym_node[0][15 * l +: 15] = {live, lane_sum[10 * l +: 10], number};
      end else begin : g_unused
        assign sym_node[0][15 * l +: 15] = 15'd0;
      end
    end
  endgenerate

  // the tree is registered after its second level and at its root, so a zb test enters the running best two
  // cycles after it settles, and at six lanes the last one (cycle 2) still lands before the bundle leaves
  reg [59:0] sym_four;
  reg [14:0] sym_best;

  always @(posedge clk)
    sym_four <= sym_node[2][59:0];

  generate
    for (d = 0; d < 4; d = d + 1) begin : g_sym_level
      wire [16*15-1:0] operand = (d == 2) ? {180'd0, sym_four} : sym_node[d];

      for (l = 0; l < (8 >> d); l = l + 1) begin : g_node
        wire [14:0] a = operand[30 * l +: 15];
        wire [14:0] b = operand[30 * l + 15 +: 15];
        wire        take_b = b[14] & (~a[14] | ($signed(b[13:4]) > $signed(a[13:4])));

        assign sym_node[d + 1][15 * l +: 15] = take_b ? b : a;
      end
      for (l = (8 >> d); l < 16; l = l + 1) begin : g_pad
        assign sym_node[d + 1][15 * l +: 15] = 15'd0;
      end
    end
  endgenerate

  always @(posedge clk)
    sym_best <= sym_node[4][14:0];

  reg [9:0] symbol_value;

  always @(posedge clk)
    if (post_valid && sym_best[14] && (settled[2] || $signed(sym_best[13:4]) > $signed(symbol_value))) begin
      symbol_value <= sym_best[13:4];
      res_symbol <= sym_best[3:0];
    end

  // best hypothesis of each protocol, the earlier test wins a tie
  wire [16*12-1:0] le_node [0:4];
  wire [16*12-1:0] zb_node [0:4];

  generate
    for (l = 0; l < 16; l = l + 1) begin : g_leaf
      if (l < LANES) begin : g_used
        assign le_node[0][12 * l +: 12] = {lane_le[l], lane_sum[10 * l +: 7], lane_level[4 * l +: 4]};
        assign zb_node[0][12 * l +: 12] = {lane_zb[l], lane_sum[10 * l +: 7], lane_level[4 * l +: 4]};
      end else begin : g_unused
        assign le_node[0][12 * l +: 12] = 12'd0;
        assign zb_node[0][12 * l +: 12] = 12'd0;
      end
    end
  endgenerate

  generate
    for (d = 0; d < 4; d = d + 1) begin : g_level
      for (l = 0; l < (8 >> d); l = l + 1) begin : g_node
        wire [11:0] le_a = le_node[d][24 * l +: 12];
        wire [11:0] le_b = le_node[d][24 * l + 12 +: 12];
        wire [11:0] zb_a = zb_node[d][24 * l +: 12];
        wire [11:0] zb_b = zb_node[d][24 * l + 12 +: 12];
        wire        le_take_b = le_b[11] & (~le_a[11] | ($signed(le_b[10:4]) > $signed(le_a[10:4])));
        wire        zb_take_b = zb_b[11] & (~zb_a[11] | ($signed(zb_b[10:4]) > $signed(zb_a[10:4])));

        assign le_node[d + 1][12 * l +: 12] = le_take_b ? le_b : le_a;
        assign zb_node[d + 1][12 * l +: 12] = zb_take_b ? zb_b : zb_a;
      end
      for (l = (8 >> d); l < 16; l = l + 1) begin : g_pad
        assign le_node[d + 1][12 * l +: 12] = 12'd0;
        assign zb_node[d + 1][12 * l +: 12] = 12'd0;
      end
    end
  endgenerate

  wire [11:0] le_best = le_node[4][11:0];
  wire [11:0] zb_best = zb_node[4][11:0];

  always @(posedge clk)
    if (post_le && le_best[11] && (settled[FIRST_LE] || $signed(le_best[10:4]) > $signed(res_hle_value))) begin
      res_hle_value <= le_best[10:4];
      res_hle_h <= le_best[3:0];
    end

  always @(posedge clk)
    if (post_zb && zb_best[11] && (settled[FIRST_ZB] || $signed(zb_best[10:4]) > $signed(res_hzb_value))) begin
      res_hzb_value <= zb_best[10:4];
      res_hzb_h <= zb_best[3:0];
    end

  // bundle
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_slot <= 3'd0;
      res_soft <= 4'd0;
      res_hle_valid <= 1'b0;
      res_hzb_valid <= 1'b0;
    end else begin
      res_valid <= settled[4] & post_valid;
      if (settled[4]) begin
        res_slot <= post_slot;
        res_soft <= post_soft;
        res_hle_valid <= post_le;
        res_hzb_valid <= post_zb;
      end
    end

  // checks
  always @(posedge clk)
    if (rst_n) begin
      if (sample_start) begin
        assert (phase == 3'd0) else $error("correlator_bank: sample start in phase %0d", phase);
        assert (sample_slot < SLOTS) else $error("correlator_bank: sample for slot %0d", sample_slot);
      end
      if (fetch_valid && phase == 3'd0)
        assert (soft_valid && soft_slot == fetch_slot) else $error("correlator_bank: soft value of slot %0d missing", fetch_slot);
    end

endmodule
