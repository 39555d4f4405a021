module framer (
  input              clk,
  input              rst_n,
  input              scan_en,

  // correlator results, one bundle per sample
  input              res_valid,
  input      [2:0]   res_slot,
  input      [9:0]   res_zb0,
  input      [3:0]   res_symbol,
  input      [9:0]   res_le_pre,
  input      [9:0]   res_s8_0,
  input      [9:0]   res_s8_1,
  input      [9:0]   res_s2_0,
  input      [9:0]   res_s2_1,
  input              res_hle_valid,
  input      [6:0]   res_hle_value,
  input      [3:0]   res_hle_h,
  input              res_hzb_valid,
  input      [6:0]   res_hzb_value,
  input      [3:0]   res_hzb_h,

  // frequency estimate and correction
  input              est_valid,
  input      [2:0]   est_slot,
  input      [15:0]  est_value,
  input      [15:0]  fc,

  // context memory, words 2 and 3 of each slot
  output             fr_ctx_ce,
  output             fr_ctx_we,
  output     [5:0]   fr_ctx_addr,
  output     [31:0]  fr_ctx_wdata,
  output     [31:0]  fr_ctx_wmask,
  input              fr_ctx_grant,
  input      [31:0]  ctx_rdata,

  // configuration
  input      [9:0]   thr_le_soft,
  input      [9:0]   thr_zb_soft,
  input      [5:0]   thr_le_hard,
  input      [5:0]   thr_zb_hard,
  input      [23:0]  crc_init,
  input      [47:0]  chan_cfg,

  // front end control
  output     [5:0]   search_le,
  output     [5:0]   search_zb,
  output reg         fslot_we,
  output reg [2:0]   fslot_slot,
  output reg [15:0]  fslot_value,

  // decoder steps and decoded bits
  output reg         step_valid,
  output reg [2:0]   step_slot,
  output reg         step_first,
  output reg         step_last,
  output reg [9:0]   step_bm0,
  output reg [9:0]   step_bm1,
  input              step_ready,
  input              bit_valid,
  input      [2:0]   bit_slot,
  input              bit_value,
  input              bit_last,
  output             release_pause,
  input      [5:0]   release_wait,

  // access address lookup
  output reg         lk_valid,
  output reg [2:0]   lk_slot,
  output     [31:0]  lk_addr,
  input              lk_ready,
  input              lk_resp_valid,
  input      [2:0]   lk_resp_slot,
  input              lk_resp_hit,
  input      [9:0]   lk_resp_index,

  // packet beats
  output             pkt_valid,
  output             pkt_end,
  output     [2:0]   pkt_slot,
  output     [15:0]  pkt_data,
  output             pkt_last,
  input              pkt_ready,

  // hold of the sample intake while beats cannot leave
  output reg         beat_hold,
  output reg         coding_hold,
  input              intake_quiet
);

  // synchronization states, advanced once per sample of the slot
  localparam SYNC_SEARCH      = 4'd0;
  localparam SYNC_PEAK        = 4'd1;
  localparam SYNC_LE_PREAMBLE = 4'd2;
  localparam SYNC_LE_BLOCK1   = 4'd3;
  localparam SYNC_LE_BLOCK2   = 4'd4;
  localparam SYNC_ZB_PREAMBLE = 4'd5;
  localparam SYNC_ZB_SFD      = 4'd6;
  localparam SYNC_ZB_DATA     = 4'd7;
  localparam SYNC_WAIT        = 4'd8;

  // frame states, advanced once per decoded bit of the slot
  localparam FRAME_IDLE       = 4'd0;
  localparam FRAME_AA         = 4'd1;
  localparam FRAME_CI         = 4'd2;
  localparam FRAME_TERM1      = 4'd3;
  localparam FRAME_HEADER     = 4'd4;
  localparam FRAME_PAYLOAD    = 4'd5;
  localparam FRAME_CRC        = 4'd6;
  localparam FRAME_TERM2      = 4'd7;
  localparam FRAME_ZB_PHR     = 4'd8;
  localparam FRAME_ZB_PAYLOAD = 4'd9;
  localparam FRAME_ZB_FCS     = 4'd10;
  localparam FRAME_END        = 4'd11;

  genvar s;
  integer m;

  // per-slot synchronization state
  wire [23:0] sync_state;
  wire [5:0]  sync_zb;
  wire [5:0]  sync_hyp;
  wire [23:0] sync_h;
  wire [41:0] sync_samples;
  wire [29:0] sync_count;
  wire [71:0] sync_step;
  wire [5:0]  sync_gen;
  wire [23:0] sync_nibble;
  wire [5:0]  sync_nibble_toggle;
  wire [17:0] sync_pick;
  wire [119:0] sync_centre;

  // per-slot frame state
  reg [23:0]  frame_state;
  wire [65:0]  frame_count;
  wire [191:0] frame_acc;
  wire [41:0]  frame_white;
  wire [89:0]  frame_half;
  wire [5:0]   frame_half_full;
  wire [53:0]  frame_length;
  wire [5:0]   frame_rate_known;
  wire [5:0]   frame_s2;
  wire [5:0]   frame_length_known;
  wire [5:0]   frame_error;
  reg [5:0]   frame_lookup_req;
  reg [5:0]   frame_lookup_done;
  wire [59:0]  frame_index;
  reg [5:0]   frame_gen;
  reg [5:0]   frame_nibble_toggle;
  reg [11:0]  frame_nibble_bit;

  // sync stage a: threshold tests
  wire [3:0] in_state = sync_state[4*res_slot +: 4];
  wire [1:0] in_enable = chan_cfg[8*res_slot+6 +: 2];
  wire       in_searching = (in_state == SYNC_SEARCH);

  wire le_soft_hit = $signed({res_le_pre[9], res_le_pre}) >= $signed({1'b0, thr_le_soft});
  wire le_hard_hit = res_hle_valid && ($signed(res_hle_value) >= $signed({1'b0, thr_le_hard}));
  wire zb_soft_hit = $signed({res_zb0[9], res_zb0}) >= $signed({1'b0, thr_zb_soft});
  wire zb_hard_hit = res_hzb_valid && ($signed(res_hzb_value) >= $signed({1'b0, thr_zb_hard}));
  wire le_trigger = in_enable[1] && (le_soft_hit || le_hard_hit);
  wire zb_trigger = in_enable[0] && (zb_soft_hit || zb_hard_hit);

  // from an LE detection until block 1, 802.15.4 may still take the slot, and it also wins a tie
  wire in_le_unconfirmed = ((in_state == SYNC_PEAK) && !sync_zb[res_slot]) || (in_state == SYNC_LE_PREAMBLE);
  wire zb_takeover = in_le_unconfirmed && search_zb[res_slot] && (zb_soft_hit || zb_hard_hit);
  wire take_zb = in_searching ? zb_trigger : zb_takeover;
  wire fresh = (in_searching && le_trigger) || take_zb;

  wire peak_zb = fresh ? take_zb : sync_zb[res_slot];
  wire peak_hyp = fresh ? (take_zb ? !zb_soft_hit : !le_soft_hit) : sync_hyp[res_slot];
  wire [3:0] in_h = sync_h[4*res_slot +: 4];

  // a hypothesis peak is scored only while the best hypothesis is still the one that triggered
  wire hle_usable = res_hle_valid && (fresh || (res_hle_h == in_h));
  wire hzb_usable = res_hzb_valid && (fresh || (res_hzb_h == in_h));

  reg [9:0] peak_value;
  always @(*)
    case ({peak_zb, peak_hyp})
      2'b00:   peak_value = res_le_pre;
      2'b01:   peak_value = hle_usable ? {{3{res_hle_value[6]}}, res_hle_value} : 10'h200;
      2'b10:   peak_value = res_zb0;
      default: peak_value = hzb_usable ? {{3{res_hzb_value[6]}}, res_hzb_value} : 10'h200;
    endcase

  wire signed [10:0] s8_0_wide = {res_s8_0[9], res_s8_0};
  wire signed [10:0] s8_1_wide = {res_s8_1[9], res_s8_1};
  wire signed [10:0] s8_0_abs = s8_0_wide[10] ? -s8_0_wide : s8_0_wide;
  wire [9:0] slot_le_soft = frame_acc[32*res_slot +: 10];
  wire preamble_on = ($signed({s8_1_wide, 2'b00}) >= $signed({1'b0, {1'b0, slot_le_soft, 1'b0} + {2'b00, slot_le_soft}})) &&
                     (s8_1_wide > s8_0_abs);

  // block 1's last bits must have left the decoder too, so that a step issued now is taken at once
  wire block1_out = (frame_state[4*res_slot +: 4] != FRAME_TERM1);
  wire use_s2 = (in_state == SYNC_LE_BLOCK2) && frame_rate_known[res_slot] && frame_s2[res_slot] && block1_out;

  reg        a_valid;
  reg [2:0]  a_slot;
  reg        a_fresh;
  reg        a_peak_zb;
  reg        a_peak_hyp;
  reg [9:0]  a_peak_value;
  reg [3:0]  a_h;
  reg        a_preamble_on;
  reg        a_s2;
  reg [3:0]  a_symbol;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= res_valid;

  wire bundle_clk;

  clock_gate u_bundle_gate (
    .enable      (res_valid),
    .test_enable (scan_en),
    .clk_in      (clk),
    .clk_out     (bundle_clk)
  );

  always @(posedge bundle_clk or negedge rst_n)
    if (!rst_n)
      a_slot <= 3'd0;
    else
      a_slot <= res_slot;

  always @(posedge bundle_clk) begin
    a_fresh <= fresh;
    a_peak_zb <= peak_zb;
    a_peak_hyp <= peak_hyp;
    a_peak_value <= peak_value;
    a_h <= take_zb ? res_hzb_h : res_hle_h;
    a_preamble_on <= preamble_on;
    a_s2 <= use_s2;
    a_symbol <= res_symbol;
  end

  // sync stage b: next state

  wire [3:0]  cur_state = sync_state[4*a_slot +: 4];
  wire        cur_zb = sync_zb[a_slot];
  wire        cur_hyp = sync_hyp[a_slot];
  wire [3:0]  cur_h = sync_h[4*a_slot +: 4];
  wire [6:0]  cur_samples = sync_samples[7*a_slot +: 7];
  wire [4:0]  cur_count = sync_count[5*a_slot +: 5];
  wire [11:0] cur_step = sync_step[12*a_slot +: 12];
  wire        cur_gen = sync_gen[a_slot];
  wire        cur_nibble_toggle = sync_nibble_toggle[a_slot];
  wire [7:0]  live_cfg = chan_cfg[8*a_slot +: 8];
  wire [6:0]  search_white = {live_cfg[0], live_cfg[1], live_cfg[2], live_cfg[3], live_cfg[4], live_cfg[5], 1'b1};
  wire        packet_over = (cur_gen == frame_gen[a_slot]);
  wire [8:0]  cur_frame_length = frame_length[9*a_slot +: 9];
  wire        nibble_free = (cur_nibble_toggle == frame_nibble_toggle[a_slot]);

  wire [6:0]  samples_next = cur_samples + 7'd1;
  wire        le_test = (samples_next == 7'd32);
  wire        zb_test = (samples_next == 7'd64);
  wire        s2_test = (samples_next == 7'd8);
  wire [11:0] last_block2_step = {cur_frame_length, 3'b000} + 12'd26;
  wire        block2_last = frame_length_known[a_slot] && (cur_step == last_block2_step);
  wire        peak_better = $signed(a_peak_value) > $signed(cur_step[9:0]);
  wire [15:0] slot_correction = {{2{cur_h[3]}}, cur_h, 10'd0};
  wire [15:0] slot_fslot = cur_hyp ? slot_correction : 16'd0;

  // offset estimate store state, see the context store below
  reg  [5:0] store_word;
  reg  [5:0] store_fresh;
  reg  [5:0] store_frozen;
  reg  [5:0] store_known;

  wire       latest_word = store_fresh[a_slot] ? store_word[a_slot] : !store_word[a_slot];

  // preamble test over the five samples from two before to two after the expected one, the best so far
  // kept in the step register as {estimate word, pass, s8[1]}
  wire [2:0]  cur_pick = sync_pick[3*a_slot +: 3];
  wire [19:0] cur_centre = sync_centre[20*a_slot +: 20];
  wire        candidate = (samples_next >= 7'd30) && (samples_next <= 7'd34);
  wire [2:0]  candidate_pick = samples_next[2:0] - 3'd6;
  wire        candidate_better = (samples_next == 7'd30) || ($signed(res_s8_1) > $signed(cur_step[9:0]));
  wire        final_pass = candidate_better ? a_preamble_on : cur_step[10];
  wire [2:0]  final_pick = candidate_better ? candidate_pick : cur_pick;
  wire        final_word = candidate_better ? latest_word : cur_step[11];

  reg [3:0]  next_state;
  reg        next_zb;
  reg        next_hyp;
  reg [6:0]  next_samples;
  reg [4:0]  next_count;
  reg [11:0] next_step;
  reg        take_offset;
  reg        take_pass;
  reg        take_zero;
  reg        keep_centre;
  reg        centre_step;
  reg        read_offset;
  reg [2:0]  next_pick;
  reg        start_frame;
  reg        push_nibble;
  reg        issue_step;
  reg        issue_first;
  reg        issue_last;
  reg        set_correction;
  reg        clear_correction;

  always @(*) begin
    next_state = cur_state;
    next_zb = cur_zb;
    next_hyp = cur_hyp;
    next_samples = samples_next;
    next_count = cur_count;
    next_step = cur_step;
    take_offset = 1'b0;
    take_pass = 1'b0;
    take_zero = 1'b0;
    keep_centre = 1'b0;
    centre_step = 1'b0;
    read_offset = 1'b0;
    next_pick = cur_pick;
    start_frame = 1'b0;
    push_nibble = 1'b0;
    issue_step = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    set_correction = 1'b0;
    clear_correction = 1'b0;

    // a detection, or an 802.15.4 takeover of an LE detection, restarts the peak
    if (a_fresh) begin
      next_state = SYNC_PEAK;
      next_zb = a_peak_zb;
      next_hyp = a_peak_hyp;
      next_samples = 7'd0;
      next_count = 5'd0;
      next_step = {{2{a_peak_value[9]}}, a_peak_value};
      clear_correction = (cur_state == SYNC_LE_PREAMBLE);
    end else case (cur_state)
      // the trigger sample and the three after it compete for the symbol timing
      SYNC_PEAK: begin
        if (peak_better) begin
          next_step = {{2{a_peak_value[9]}}, a_peak_value};
          next_samples = 7'd0;
        end
        next_count = cur_count + 5'd1;
        if (cur_count == 5'd2) begin
          next_state = cur_zb ? SYNC_ZB_PREAMBLE : SYNC_LE_PREAMBLE;
          next_count = 5'd0;
          next_step = 12'd0;
          take_offset = 1'b1;
          set_correction = cur_hyp;
        end
      end

      // the sample taken becomes the timing, and a failing test falls back to the expected sample
      SYNC_LE_PREAMBLE:
        if (candidate) begin
          keep_centre = (samples_next == 7'd32);
          if (candidate_better) begin
            next_step = {latest_word, a_preamble_on, res_s8_1};
            next_pick = candidate_pick;
          end
          if (samples_next == 7'd34) begin
            if (final_pass) begin
              next_samples = {4'd0, 3'd4 - final_pick};
              next_count = cur_count + 5'd1;
              take_pass = 1'b1;
              if (cur_count == 5'd12)
                next_state = SYNC_SEARCH;
            end else if (cur_count >= 5'd4) begin
              next_state = SYNC_LE_BLOCK1;
              next_samples = 7'd2;
              next_step = 12'd1;
              start_frame = 1'b1;
              issue_step = 1'b1;
              issue_first = 1'b1;
              centre_step = 1'b1;
              read_offset = 1'b1;
            end else begin
              next_state = SYNC_SEARCH;
            end
          end
        end

      SYNC_LE_BLOCK1:
        if (packet_over) begin
          next_state = SYNC_SEARCH;
        end else if (le_test) begin
          next_samples = 7'd0;
          next_step = cur_step + 12'd1;
          issue_step = 1'b1;
          if (cur_step == 12'd36) begin
            issue_last = 1'b1;
            next_state = SYNC_LE_BLOCK2;
            next_step = 12'd0;
            next_count = 5'd0;
          end
        end

      // the coding comes from block 1's last traceback, which can end after the 8th sample when the slot's
      // samples come close together. that sample's s2 metrics then wait in centre, with count set, and
      // block 2's first step is issued from them once S=2 is known, keeping the spacing from that sample.
      SYNC_LE_BLOCK2:
        if (packet_over) begin
          next_state = SYNC_SEARCH;
        end else if (a_s2 && (cur_count != 5'd0)) begin
          next_samples = samples_next - 7'd8;
          next_count = 5'd0;
          next_step = 12'd1;
          issue_step = 1'b1;
          issue_first = 1'b1;
          centre_step = 1'b1;
        end else if (a_s2 ? s2_test : le_test) begin
          next_samples = 7'd0;
          next_step = cur_step + 12'd1;
          issue_step = 1'b1;
          issue_first = (cur_step == 12'd0);
          issue_last = block2_last;
          if (block2_last)
            next_state = SYNC_WAIT;
        end else if (s2_test && (cur_step == 12'd0)) begin
          next_count = 5'd1;
          keep_centre = 1'b1;
        end

      SYNC_ZB_PREAMBLE:
        if (zb_test) begin
          next_samples = 7'd0;
          if (a_symbol == 4'd0) begin
            next_count = cur_count + 5'd1;
            take_zero = 1'b1;
            if (cur_count == 5'd16)
              next_state = SYNC_SEARCH;
          end else if (a_symbol == 4'd7) begin
            next_state = SYNC_ZB_SFD;
          end else begin
            next_state = SYNC_SEARCH;
          end
        end

      // from the phr on every symbol goes to the frame engine, which ends the packet
      SYNC_ZB_SFD:
        if (zb_test) begin
          next_samples = 7'd0;
          next_state = (a_symbol == 4'd10) ? SYNC_ZB_DATA : SYNC_SEARCH;
          start_frame = (a_symbol == 4'd10);
        end

      SYNC_ZB_DATA:
        if (packet_over) begin
          next_state = SYNC_SEARCH;
        end else if (zb_test) begin
          next_samples = 7'd0;
          next_step = {8'd0, a_symbol};
          push_nibble = 1'b1;
        end

      SYNC_WAIT:
        if (packet_over)
          next_state = SYNC_SEARCH;

      default:
        next_state = SYNC_SEARCH;
    endcase
  end

  wire to_search = (next_state == SYNC_SEARCH) && (cur_state != SYNC_SEARCH);

  // 802.15.4 is watched after an LE detection when the slot was searching for it
  wire next_le_unconfirmed = ((next_state == SYNC_PEAK) && !next_zb) || (next_state == SYNC_LE_PREAMBLE);
  wire zb_watch = (cur_state == SYNC_SEARCH) ? live_cfg[6] : search_zb[a_slot];

  generate
    for (s = 0; s < 6; s = s + 1) begin : sync_slot
      wire write = a_valid && (a_slot == s);
      wire sync_clk;

      clock_gate u_sync_gate (
        .enable      (write),
        .test_enable (scan_en),
        .clk_in      (clk),
        .clk_out     (sync_clk)
      );

      reg [3:0]   state;
      reg         zb;
      reg         hyp;
      reg [3:0]   h;
      reg [6:0]   samples;
      reg [4:0]   count;
      reg [11:0]  step;
      reg         gen;
      reg         nibble_toggle;
      reg         search_le_bit;
      reg         search_zb_bit;
      reg  [2:0]  pick;
      reg  [19:0] centre;

      always @(posedge sync_clk or negedge rst_n)
        if (!rst_n) begin
          state <= SYNC_SEARCH;
          zb <= 1'b0;
          hyp <= 1'b0;
          h <= 4'd0;
          samples <= 7'd0;
          count <= 5'd0;
          step <= 12'd0;
          gen <= 1'b0;
          nibble_toggle <= 1'b0;
          search_le_bit <= 1'b1;
          search_zb_bit <= 1'b1;
        end else begin
          state <= next_state;
          zb <= next_zb;
          hyp <= next_hyp;
          h <= a_fresh ? a_h : cur_h;
          samples <= next_samples;
          count <= next_count;
          step <= next_step;
          gen <= cur_gen ^ start_frame;
          nibble_toggle <= cur_nibble_toggle ^ push_nibble;
          search_le_bit <= (next_state == SYNC_SEARCH) ? live_cfg[7] : ((next_state == SYNC_PEAK) && !next_zb);
          search_zb_bit <= (next_state == SYNC_SEARCH) ? live_cfg[6] : (((next_state == SYNC_PEAK) && next_zb) || (next_le_unconfirmed && zb_watch));
        end

      assign sync_state[4*s +: 4] = state;
      assign sync_zb[s] = zb;
      assign sync_hyp[s] = hyp;
      assign sync_h[4*s +: 4] = h;
      assign sync_samples[7*s +: 7] = samples;
      assign sync_count[5*s +: 5] = count;
      assign sync_step[12*s +: 12] = step;
      assign sync_gen[s] = gen;
      // the decided 802.15.4 symbol waits for the frame engine in the step register, unused in that state
      assign sync_nibble[4*s +: 4] = step[3:0];
      assign sync_nibble_toggle[s] = nibble_toggle;
      assign search_le[s] = search_le_bit;
      assign search_zb[s] = search_zb_bit;
      assign sync_pick[3*s +: 3] = pick;
      assign sync_centre[20*s +: 20] = centre;

      always @(posedge sync_clk or negedge rst_n)
        if (!rst_n)
          pick <= 3'd0;
        else
          pick <= next_pick;

      always @(posedge sync_clk)
        if (keep_centre)
          centre <= (state == SYNC_LE_BLOCK2) ? {res_s2_0, res_s2_1} : {res_s8_0, res_s8_1};
    end
  endgenerate

  // decoder step request
  wire step_clk;

  clock_gate u_step_gate (
    .enable      (a_valid && issue_step),
    .test_enable (scan_en),
    .clk_in      (clk),
    .clk_out     (step_clk)
  );

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      step_valid <= 1'b0;
    else if (a_valid && issue_step)
      step_valid <= 1'b1;
    else if (step_ready)
      step_valid <= 1'b0;

  always @(posedge step_clk or negedge rst_n)
    if (!rst_n) begin
      step_slot <= 3'd0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_slot <= a_slot;
      step_first <= issue_first;
      step_last <= issue_last;
    end

  // the s8 and s2 tests settle after the zb tests and still hold the bundle's values in stage b
  always @(posedge step_clk) begin
    step_bm0 <= centre_step ? cur_centre[19:10] : a_s2 ? res_s2_0 : res_s8_0;
    step_bm1 <= centre_step ? cur_centre[9:0] : a_s2 ? res_s2_1 : res_s8_1;
  end

  // own correction of the slot: 1024 h from a hypothesis at the symbol timing, 0 on return to search, and
  // at block 1 the preamble's estimate added, which comes back from the context store a few cycles later
  wire        sync_fslot = a_valid && (set_correction || clear_correction || to_search);
  reg         offset_ready;
  reg  [2:0]  offset_slot;
  reg  [15:0] offset_value;
  wire        offset_return;
  wire [15:0] offset_sum;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fslot_we <= 1'b0;
      fslot_slot <= 3'd0;
      fslot_value <= 16'd0;
    end else begin
      fslot_we <= sync_fslot || offset_ready;
      fslot_slot <= sync_fslot ? a_slot : offset_slot;
      fslot_value <= sync_fslot ? (set_correction ? slot_correction : 16'd0) : offset_value;
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offset_ready <= 1'b0;
      offset_value <= 16'd0;
    end else if (offset_return) begin
      offset_ready <= 1'b1;
      offset_value <= offset_sum;
    end else if (!sync_fslot) begin
      offset_ready <= 1'b0;
    end

  // frame engine port: decoder bits first, then a waiting lookup, then 802.15.4 nibbles
  wire [5:0] nibble_pending = sync_nibble_toggle ^ frame_nibble_toggle;
  reg  [2:0] nibble_slot;
  reg  [2:0] lookup_pick;

  always @(*) begin
    nibble_slot = 3'd0;
    lookup_pick = 3'd0;
    for (m = 5; m >= 0; m = m - 1) begin
      if (nibble_pending[m])
        nibble_slot = m[2:0];
      if (frame_lookup_req[m])
        lookup_pick = m[2:0];
    end
  end

  // requests leave at least five cycles apart, so the up bus sends each one as soon as it is raised
  reg  [2:0] lookup_spacing;

  wire       lookup_load = !bit_valid && (frame_lookup_req != 6'd0) && (lookup_spacing == 3'd0);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      lookup_spacing <= 3'd0;
    else if (lookup_load)
      lookup_spacing <= 3'd4;
    else if (lookup_spacing != 3'd0)
      lookup_spacing <= lookup_spacing - 3'd1;
  wire [2:0] beat_used;
  wire       take_nibble = !bit_valid && !lookup_load && (nibble_pending != 6'd0) && (beat_used <= 3'd2);
  wire       event_valid = bit_valid || take_nibble;
  wire [2:0] event_slot = bit_valid ? bit_slot : (lookup_load ? lookup_pick : nibble_slot);
  wire [1:0] event_nibble_bit = frame_nibble_bit[2*nibble_slot +: 2];
  wire       event_bit = bit_valid ? bit_value : sync_nibble[4*nibble_slot + event_nibble_bit];

  wire        ev_active = (sync_gen[event_slot] != frame_gen[event_slot]);
  wire        ev_zb = sync_zb[event_slot];
  wire        ev_source_ok = bit_valid ? !ev_zb : ev_zb;
  wire [3:0]  ev_stored_state = frame_state[4*event_slot +: 4];
  wire [31:0] ev_stored_acc = frame_acc[32*event_slot +: 32];
  wire        ev_fresh = (ev_stored_state == FRAME_IDLE);

  // a fresh packet starts from its initial values
  reg [3:0]  ev_state;
  reg [10:0] ev_count;
  reg [31:0] ev_acc;
  reg [8:0]  ev_length;
  reg        ev_half_full;
  reg        ev_error;
  reg        ev_rate_known;
  reg        ev_s2;
  reg        ev_length_known;

  always @(*) begin
    ev_state = ev_stored_state;
    ev_count = frame_count[11*event_slot +: 11];
    ev_acc = ev_stored_acc;
    ev_length = frame_length[9*event_slot +: 9];
    ev_half_full = frame_half_full[event_slot];
    ev_error = frame_error[event_slot];
    ev_rate_known = frame_rate_known[event_slot];
    ev_s2 = frame_s2[event_slot];
    ev_length_known = frame_length_known[event_slot];
    if (ev_fresh) begin
      ev_state = bit_valid ? FRAME_AA : FRAME_ZB_PHR;
      ev_count = bit_valid ? 11'd31 : 11'd7;
      ev_acc = 32'd0;
      ev_half_full = 1'b0;
      ev_error = 1'b0;
      ev_rate_known = 1'b0;
      ev_s2 = 1'b0;
      ev_length_known = 1'b0;
    end
  end

  wire [14:0] ev_half = frame_half[15*event_slot +: 15];
  wire        header_start = (ev_state == FRAME_HEADER) && (ev_count == 11'd15);
  wire [6:0]  ev_white = frame_white[7*event_slot +: 7];
  wire [23:0] crc_now = header_start ? {ev_length, ev_half} : ev_acc[23:0];
  wire        le_data = (ev_state == FRAME_HEADER) || (ev_state == FRAME_PAYLOAD) || (ev_state == FRAME_CRC);
  wire        plain_bit = le_data ? (event_bit ^ ev_white[6]) : event_bit;
  wire [6:0]  white_next = {ev_white[5], ev_white[4], ev_white[3] ^ ev_white[6], ev_white[2], ev_white[1], ev_white[0], ev_white[6]};
  wire        crc_feedback = crc_now[23] ^ plain_bit;
  wire [23:0] crc_next = {crc_now[22:0], 1'b0} ^ (crc_feedback ? 24'h00065B : 24'h000000);
  wire        fcs_feedback = ev_acc[0] ^ plain_bit;
  wire [15:0] fcs_next = {1'b0, ev_acc[15:1]} ^ (fcs_feedback ? 16'h8408 : 16'h0000);
  wire [15:0] half_next = {plain_bit, ev_half};
  wire        count_zero = (ev_count == 11'd0);
  wire        byte_done = (ev_count[2:0] == 3'd0);
  wire        data_state = (ev_state == FRAME_HEADER) || (ev_state == FRAME_PAYLOAD) || (ev_state == FRAME_ZB_PAYLOAD);
  wire        empty_payload = (half_next[15:8] == 8'd0);
  wire        last_byte = count_zero && ((ev_state != FRAME_HEADER) || empty_payload);
  wire [6:0]  zb_frame_length = half_next[14:8];
  wire [8:0]  zb_payload = {2'b00, zb_frame_length} - 9'd2;

  reg [3:0]  nx_state;
  reg [10:0] nx_count;
  reg [31:0] nx_acc;
  reg [8:0]  nx_length;
  reg        nx_half_full;
  reg        nx_error;
  reg        nx_rate_known;
  reg        nx_s2;
  reg        nx_length_known;
  reg        ask_lookup;
  reg        abort_frame;
  reg        push_data;
  reg [15:0] push_half;
  reg        push_last;
  reg        push_end;

  always @(*) begin
    nx_state = ev_state;
    nx_count = ev_count - 11'd1;
    nx_acc = ev_acc;
    nx_length = ev_length;
    nx_half_full = ev_half_full;
    nx_error = ev_error;
    nx_rate_known = ev_rate_known;
    nx_s2 = ev_s2;
    nx_length_known = ev_length_known;
    ask_lookup = 1'b0;
    abort_frame = 1'b0;
    push_data = 1'b0;
    push_half = half_next;
    push_last = last_byte;
    push_end = 1'b0;

    case (ev_state)
      FRAME_AA: begin
        nx_acc = {event_bit, ev_acc[31:1]};
        if (count_zero) begin
          ask_lookup = 1'b1;
          nx_state = FRAME_CI;
          nx_count = 11'd1;
        end
      end

      // the first ci bit is kept in s2 until the second one arrives
      FRAME_CI:
        if (count_zero) begin
          nx_state = FRAME_TERM1;
          nx_count = 11'd2;
          nx_rate_known = 1'b1;
          nx_s2 = ev_s2 && !event_bit;
          abort_frame = event_bit;
        end else begin
          nx_s2 = event_bit;
        end

      FRAME_TERM1:
        if (count_zero) begin
          nx_state = FRAME_HEADER;
          nx_count = 11'd15;
        end

      FRAME_HEADER: begin
        nx_acc = {8'd0, crc_next};
        if (count_zero) begin
          nx_length = {1'b0, half_next[15:8]} + 9'd2;
          nx_length_known = 1'b1;
          nx_state = empty_payload ? FRAME_CRC : FRAME_PAYLOAD;
          nx_count = empty_payload ? 11'd23 : {half_next[15:8] - 8'd1, 3'b111};
        end
      end

      FRAME_PAYLOAD: begin
        nx_acc = {8'd0, crc_next};
        if (count_zero) begin
          nx_state = FRAME_CRC;
          nx_count = 11'd23;
        end
      end

      // received crc bits are compared with the frozen register, most significant first
      FRAME_CRC: begin
        nx_acc = {8'd0, ev_acc[22:0], 1'b0};
        nx_error = ev_error || (plain_bit != ev_acc[23]);
        if (count_zero) begin
          nx_state = FRAME_TERM2;
          nx_count = 11'd2;
        end
      end

      FRAME_TERM2:
        if (count_zero) begin
          nx_state = FRAME_END;
          push_end = 1'b1;
        end

      // a frame length below 2 ends the packet without a message
      FRAME_ZB_PHR:
        if (count_zero) begin
          nx_length = zb_payload;
          abort_frame = (zb_frame_length < 7'd2);
          nx_state = (zb_payload == 9'd0) ? FRAME_ZB_FCS : FRAME_ZB_PAYLOAD;
          nx_count = (zb_payload == 9'd0) ? 11'd15 : {zb_payload[7:0] - 8'd1, 3'b111};
        end

      FRAME_ZB_PAYLOAD: begin
        nx_acc = {16'd0, fcs_next};
        if (count_zero) begin
          nx_state = FRAME_ZB_FCS;
          nx_count = 11'd15;
        end
      end

      FRAME_ZB_FCS: begin
        nx_acc = {17'd0, ev_acc[15:1]};
        nx_error = ev_error || (plain_bit != ev_acc[0]);
        if (count_zero) begin
          nx_state = FRAME_END;
          push_end = 1'b1;
        end
      end

      default: begin
        nx_count = ev_count;
      end
    endcase

    // halfwords of payload, a lone last byte goes out with a zero high byte
    if (data_state && byte_done) begin
      if (ev_half_full) begin
        push_data = 1'b1;
        nx_half_full = 1'b0;
      end else if (last_byte) begin
        push_data = 1'b1;
        push_half = {8'd0, half_next[15:8]};
      end else begin
        nx_half_full = 1'b1;
      end
    end
  end

  wire ev_write = event_valid && ev_active && ev_source_ok && (ev_stored_state != FRAME_END);
  wire nibble_done = take_nibble && (event_nibble_bit == 2'd3);
  wire keep_half = data_state || (ev_state == FRAME_ZB_PHR);

  // packet beat fifo and end message sender
  wire        beat_push = ev_write && (push_data || push_end);
  wire        beat_pop;
  wire        beat_empty;
  wire        beat_full;
  wire [20:0] beat_head;

  reg_fifo #(.WIDTH(21), .DEPTH_LOG2(2)) u_beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (beat_push),
    .push_data ({push_end, event_slot, push_half, push_last}),
    .pop       (beat_pop),
    .head      (beat_head),
    .empty     (beat_empty),
    .full      (beat_full),
    .used      (beat_used)
  );

  // beat fifo room
  // the traceback stops releasing bits while three entries are in use, and 802.15.4 nibbles wait for room, so a bit
  // already released can take the last entry. a pause only delays outputs, and the intake is held only before it
  // can harm a packet: a slot held within its packet for its bits would meet the paused traceback at its next
  // step, and an 802.15.4 nibble would be overrun at the next symbol. either is caught at stage a at least four
  // samples ahead, and the pipeline empties in three. the hold lasts while the pause does, and once the pipeline
  // is empty until no slot within its packet waits for its bits.
  wire intake_drained = intake_quiet && !step_valid;
  wire step_near = ((cur_state == SYNC_LE_BLOCK2) && a_s2) ? (samples_next >= 7'd4) : (samples_next >= 7'd28);
  wire step_late = a_valid && release_wait[a_slot] && step_near;
  wire nibble_late = a_valid && (cur_state == SYNC_ZB_DATA) && !nibble_free && (samples_next >= 7'd48);
  wire bits_wait = (release_wait != 6'd0);

  assign release_pause = (beat_used >= 3'd3);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      beat_hold <= 1'b0;
    else
      beat_hold <= (release_pause && (step_late || nibble_late)) || (beat_hold && (release_pause || (intake_drained && bits_wait)));

  reg [1:0]  end_beat;
  reg        end_offset_ready;
  reg [15:0] end_offset;

  wire       head_end = beat_head[20];
  wire [2:0] head_slot = beat_head[19:17];
  wire       head_zb = sync_zb[head_slot];
  wire       end_done = !beat_empty && head_end && pkt_ready && (end_beat == 2'd2);
  wire [1:0] head_protocol = head_zb ? 2'd0 : (frame_s2[head_slot] ? 2'd2 : 2'd1);

  // every LE packet that reaches its end had a lookup hit, a miss ends it earlier
  reg [15:0] end_data;
  always @(*)
    case (end_beat)
      2'd0:    end_data = {head_protocol, !frame_error[head_slot], !head_zb, 3'b000, frame_length[9*head_slot +: 9]};
      2'd1:    end_data = end_offset;
      default: end_data = {6'd0, head_zb ? 10'd0 : frame_index[10*head_slot +: 10]};
    endcase

  assign pkt_valid = !beat_empty && (!head_end || (end_beat == 2'd0) || end_offset_ready);
  assign pkt_end = head_end;
  assign pkt_slot = head_slot;
  assign pkt_data = head_end ? end_data : beat_head[16:1];
  assign pkt_last = head_end ? (end_beat == 2'd2) : beat_head[0];
  assign beat_pop = pkt_ready && !beat_empty && (!head_end || (end_beat == 2'd2));

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      end_beat <= 2'd0;
    else if (pkt_ready && !beat_empty && head_end)
      end_beat <= (end_beat == 2'd2) ? 2'd0 : end_beat + 2'd1;

  // offset estimate store in the context memory, words 2 and 3 of each slot
  //
  // estimates go to the slot's current word in [15:0]. at the symbol timing, at every passing LE preamble
  // test and at every 802.15.4 preamble symbol 0, the word that held the latest estimate at the sample taken
  // is frozen for the packet, the common and own corrections are written into its [31:16], and later
  // estimates go to the other word, so the end message reads the frozen word once and adds the halves.
  // estimates come every 64 samples of a slot and tests every 32, so a test window sees at most one new
  // estimate and the word it replaced is still the frozen one.
  // estimates arrive in phase 0 and timings are taken in phase 4, at most one of each a period. the store
  // takes an estimate in the phase 4 after it arrives, with the timing of that cycle first, because when a
  // slot's samples come in consecutive periods that timing belongs to the sample before the estimating one
  // and must not see it. the discriminator holds the estimate until then. the store owns phase 3 and takes
  // phases 1 and 2 when the decoder leaves them free, and a period after a timing has no new decoder step,
  // so both writes land within their period and a pending one is never overwritten. the two halves are
  // written under their own masks, so an estimate still on its way to the frozen word and the correction
  // may land in either order.
  wire       freeze = a_valid && (take_offset || take_pass || take_zero);
  wire       freeze_word = take_pass ? final_word : latest_word;
  wire [15:0] freeze_add = take_offset ? (cur_zb ? -16'd1024 : 16'd0) : take_pass ? slot_fslot : slot_fslot - 16'd1024;

  // estimate write
  reg        estimate_pending;
  reg [5:0]  estimate_addr;
  reg [15:0] estimate_value;
  reg [2:0]  estimate_delay;

  wire       estimate_take = (estimate_delay == 3'd1);
  wire       estimate_turn = freeze && (a_slot == est_slot);

  // correction write, the whole word while the slot has no estimate yet, so that it reads as 0
  reg        correction_pending;
  reg [5:0]  correction_addr;
  reg [15:0] correction_value;
  reg        correction_whole;

  // reads of the frozen word, for block 1 one at a time and for the end message
  reg  [5:0] offset_pending;
  reg  [1:0] offset_wait;
  reg  [2:0] offset_next;
  reg        end_read_busy;
  reg  [1:0] end_read_wait;

  // block 2's first S=2 step must be issued by the 15th sample after block 1's last step, or step 2's sample
  // is lost. another slot's traceback can hold back the coding that long when the slot's samples come close
  // together, so from the 10th such sample with the step still waiting the intake stops until the coding is
  // known. three more samples of the slot can be on their way, and the next one after the hold issues the step.
  reg coding_late;

  always @(*) begin
    coding_late = 1'b0;
    for (m = 0; m < 6; m = m + 1)
      if ((sync_state[4*m +: 4] == SYNC_LE_BLOCK2) && (sync_count[5*m +: 5] != 5'd0) && (sync_samples[7*m +: 7] >= 7'd10) &&
          !(frame_rate_known[m] && (!frame_s2[m] || (frame_state[4*m +: 4] != FRAME_TERM1))))
        coding_late = 1'b1;
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      coding_hold <= 1'b0;
    else
      coding_hold <= coding_late;

  always @(*) begin
    offset_next = 3'd0;
    for (m = 5; m >= 0; m = m - 1)
      if (offset_pending[m])
        offset_next = m[2:0];
  end

  wire offset_want = (offset_pending != 6'd0) && (offset_wait == 2'd0) && !offset_ready;
  wire end_read_want = !beat_empty && head_end && !end_read_busy;
  wire [2:0] read_slot = offset_want ? offset_next : head_slot;

  assign fr_ctx_ce = estimate_pending || correction_pending || offset_want || end_read_want;
  assign fr_ctx_we = estimate_pending || correction_pending;
  assign fr_ctx_addr = estimate_pending ? estimate_addr : correction_pending ? correction_addr :
                       {read_slot, 2'b01, store_frozen[read_slot]};
  assign fr_ctx_wdata = estimate_pending ? {16'd0, estimate_value} : {correction_value, 16'd0};
  assign fr_ctx_wmask = estimate_pending ? 32'h0000FFFF : (correction_whole ? 32'hFFFFFFFF : 32'hFFFF0000);

  wire estimate_done = fr_ctx_grant && estimate_pending;
  wire correction_done = fr_ctx_grant && !estimate_pending && correction_pending;
  wire offset_issue = fr_ctx_grant && !estimate_pending && !correction_pending && offset_want;
  wire end_read_issue = fr_ctx_grant && !estimate_pending && !correction_pending && !offset_want;

  wire estimate_clk;
  wire correction_clk;

  clock_gate u_estimate_gate (
    .enable      (estimate_take),
    .test_enable (scan_en),
    .clk_in      (clk),
    .clk_out     (estimate_clk)
  );

  clock_gate u_correction_gate (
    .enable      (freeze),
    .test_enable (scan_en),
    .clk_in      (clk),
    .clk_out     (correction_clk)
  );

  always @(posedge estimate_clk or negedge rst_n)
    if (!rst_n)
      estimate_addr <= 6'd0;
    else
      estimate_addr <= {est_slot, 2'b01, estimate_turn ? !freeze_word : store_word[est_slot]};

  always @(posedge estimate_clk)
    estimate_value <= est_value;

  always @(posedge correction_clk or negedge rst_n)
    if (!rst_n) begin
      correction_addr <= 6'd0;
      correction_whole <= 1'b0;
    end else begin
      correction_addr <= {a_slot, 2'b01, freeze_word};
      correction_whole <= !store_known[a_slot];
    end

  always @(posedge correction_clk)
    correction_value <= fc + freeze_add;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      estimate_delay <= 3'd0;
    else if (est_valid)
      estimate_delay <= 3'd4;
    else if (estimate_delay != 3'd0)
      estimate_delay <= estimate_delay - 3'd1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      estimate_pending <= 1'b0;
      correction_pending <= 1'b0;
    end else begin
      if (estimate_take)
        estimate_pending <= 1'b1;
      else if (estimate_done)
        estimate_pending <= 1'b0;
      if (freeze)
        correction_pending <= 1'b1;
      else if (correction_done)
        correction_pending <= 1'b0;
    end

  generate
    for (s = 0; s < 6; s = s + 1) begin : estimate_slot
      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          store_word[s] <= 1'b0;
          store_fresh[s] <= 1'b0;
          store_frozen[s] <= 1'b0;
          store_known[s] <= 1'b0;
        end else if (estimate_take && (est_slot == s)) begin
          store_fresh[s] <= 1'b1;
          store_known[s] <= 1'b1;
          if (freeze && (a_slot == s)) begin
            store_frozen[s] <= freeze_word;
            store_word[s] <= !freeze_word;
          end
        end else if (freeze && (a_slot == s)) begin
          store_frozen[s] <= freeze_word;
          store_word[s] <= !freeze_word;
          store_fresh[s] <= (latest_word != freeze_word);
        end
    end
  endgenerate

  // the frozen word arrives two cycles after its read
  wire [3:0]  offset_h = sync_h[4*offset_slot +: 4];
  wire [15:0] offset_base = sync_hyp[offset_slot] ? {{2{offset_h[3]}}, offset_h, 10'd0} : 16'd0;

  assign offset_return = offset_wait[1];
  assign offset_sum = offset_base + ctx_rdata[15:0];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offset_pending <= 6'd0;
      offset_wait <= 2'd0;
      offset_slot <= 3'd0;
    end else begin
      offset_pending <= (offset_pending & ~({5'd0, offset_issue} << offset_next)) |
                        ({5'd0, a_valid && read_offset} << a_slot);
      if (offset_issue)
        offset_slot <= offset_next;
      offset_wait <= {offset_wait[0], offset_issue};
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      end_read_busy <= 1'b0;
      end_read_wait <= 2'd0;
      end_offset_ready <= 1'b0;
      end_offset <= 16'd0;
    end else begin
      if (end_read_issue)
        end_read_busy <= 1'b1;
      else if (end_done)
        end_read_busy <= 1'b0;
      end_read_wait <= {end_read_wait[0], end_read_issue};
      if (end_read_wait[1]) begin
        end_offset <= ctx_rdata[31:16] + ctx_rdata[15:0];
        end_offset_ready <= 1'b1;
      end else if (end_done) begin
        end_offset_ready <= 1'b0;
      end
    end

  // lookup request, taken through the frame engine port when it has no decoder bit
  wire lookup_clk;

  clock_gate u_lookup_gate (
    .enable      (lookup_load),
    .test_enable (scan_en),
    .clk_in      (clk),
    .clk_out     (lookup_clk)
  );

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      lk_valid <= 1'b0;
    else if (lookup_load)
      lk_valid <= 1'b1;
    else if (lk_ready)
      lk_valid <= 1'b0;

  always @(posedge lookup_clk or negedge rst_n)
    if (!rst_n)
      lk_slot <= 3'd0;
    else
      lk_slot <= lookup_pick;

  // the address is read in place, because the slot's accumulator holds it until block 2 starts, and the slot's
  // threshold copy waits while the request does
  assign lk_addr = frame_acc[32*lk_slot +: 32];

  wire resp_active = lk_resp_valid && (sync_gen[lk_resp_slot] != frame_gen[lk_resp_slot]);

  generate
    for (s = 0; s < 6; s = s + 1) begin : frame_slot
      wire write = ev_write && (event_slot == s);
      wire miss = resp_active && (lk_resp_slot == s) && !lk_resp_hit;
      wire hit = resp_active && (lk_resp_slot == s) && lk_resp_hit;
      wire finish = end_done && (head_slot == s);
      wire frame_clk;
      wire index_clk;

      clock_gate u_frame_gate (
        .enable      (write),
        .test_enable (scan_en),
        .clk_in      (clk),
        .clk_out     (frame_clk)
      );

      clock_gate u_index_gate (
        .enable      (hit),
        .test_enable (scan_en),
        .clk_in      (clk),
        .clk_out     (index_clk)
      );

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          frame_state[4*s +: 4] <= FRAME_IDLE;
          frame_gen[s] <= 1'b0;
        end else if (finish || miss || (write && abort_frame)) begin
          frame_state[4*s +: 4] <= FRAME_IDLE;
          frame_gen[s] <= sync_gen[s];
        end else if (write) begin
          frame_state[4*s +: 4] <= nx_state;
        end

      reg [10:0]  count;
      reg [31:0]  acc;
      reg [14:0]  half;
      reg         half_full;
      reg [8:0]   length;
      reg         rate_known;
      reg         s2;
      reg         length_known;
      reg         error;
      reg [9:0]   index;

      always @(posedge frame_clk or negedge rst_n)
        if (!rst_n) begin
          count <= 11'd0;
          half_full <= 1'b0;
          rate_known <= 1'b0;
          s2 <= 1'b0;
          length_known <= 1'b0;
          error <= 1'b0;
        end else begin
          count <= nx_count;
          half_full <= nx_half_full;
          rate_known <= nx_rate_known;
          s2 <= nx_s2;
          length_known <= nx_length_known;
          error <= nx_error;
        end

      always @(posedge index_clk or negedge rst_n)
        if (!rst_n)
          index <= 10'd0;
        else
          index <= lk_resp_index;

      assign frame_count[11*s +: 11] = count;
      assign frame_acc[32*s +: 32] = acc;
      // while the slot searches, when the frame engine has no packet of it, the whitening register takes its
      // start value, the idle accumulator the LE soft threshold of the preamble tests, and the length and half
      // registers CRC_INIT for the first PDU bit, so a packet in progress finishes with the values it started with
      wire search_load = a_valid && (a_slot == s) && (cur_state == SYNC_SEARCH);
      // the lookup request of the slot's last packet reads its address from the accumulator until it leaves, so
      // the threshold copy waits for it, and is taken when it leaves if the frame engine has no packet of the slot
      wire lookup_wait = frame_lookup_req[s] || (lk_valid && (lk_slot == s));
      wire lookup_leave = lk_ready && (lk_slot == s) && (frame_state[4*s +: 4] == FRAME_IDLE);
      wire copy_load = (search_load && !lookup_wait) || lookup_leave;
      wire white_clk;
      reg [6:0] white;

      clock_gate u_white_gate (
        .enable      (write || search_load || lookup_leave),
        .test_enable (scan_en),
        .clk_in      (clk),
        .clk_out     (white_clk)
      );

      always @(posedge white_clk or negedge rst_n)
        if (!rst_n) begin
          white <= 7'd0;
          acc <= 32'd0;
          half <= 15'd0;
          length <= 9'd0;
        end else if (write) begin
          white <= le_data ? white_next : ev_white;
          acc <= nx_acc;
          half <= keep_half ? half_next[15:1] : ev_half;
          length <= nx_length;
        end else begin
          if (search_load) begin
            white <= search_white;
            half <= crc_init[14:0];
            length <= crc_init[23:15];
          end
          if (copy_load)
            acc <= {22'd0, thr_le_soft};
        end

      assign frame_white[7*s +: 7] = white;
      assign frame_half[15*s +: 15] = half;
      assign frame_half_full[s] = half_full;
      assign frame_length[9*s +: 9] = length;
      assign frame_rate_known[s] = rate_known;
      assign frame_s2[s] = s2;
      assign frame_length_known[s] = length_known;
      assign frame_error[s] = error;
      assign frame_index[10*s +: 10] = index;

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          frame_lookup_req[s] <= 1'b0;
          frame_lookup_done[s] <= 1'b0;
        end else begin
          if (write && ask_lookup)
            frame_lookup_req[s] <= 1'b1;
          else if (lookup_load && (lookup_pick == s))
            frame_lookup_req[s] <= 1'b0;
          if (write && ev_fresh)
            frame_lookup_done[s] <= 1'b0;
          else if (hit)
            frame_lookup_done[s] <= 1'b1;
        end

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          frame_nibble_toggle[s] <= 1'b0;
          frame_nibble_bit[2*s +: 2] <= 2'd0;
        end else if (take_nibble && (nibble_slot == s)) begin
          frame_nibble_bit[2*s +: 2] <= frame_nibble_bit[2*s +: 2] + 2'd1;
          if (nibble_done)
            frame_nibble_toggle[s] <= !frame_nibble_toggle[s];
        end
    end
  endgenerate

  // checks start on the first edge after reset
  reg checking;
  reg lookup_seen_before;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      lookup_seen_before <= 1'b0;
    else
      lookup_seen_before <= lk_valid && !lk_ready;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  reg [31:0] lookup_address_seen;
  reg [39:0] metrics_seen;

  always @(posedge clk)
    if (res_valid)
      metrics_seen <= {res_s8_0, res_s8_1, res_s2_0, res_s2_1};

  always @(posedge clk)
    lookup_address_seen <= lk_addr;

  always @(posedge clk)
    if (checking) begin
      assert (!(lk_valid && lookup_seen_before && (lk_addr != lookup_address_seen))) else $error("framer: lookup address of slot %0d changed while it waits", lk_slot);
      if (a_valid) begin
        assert (metrics_seen == {res_s8_0, res_s8_1, res_s2_0, res_s2_1}) else $error("framer: branch metrics of slot %0d changed before stage b", a_slot);
        assert (!(issue_step && step_valid && !step_ready)) else $error("framer: step for slot %0d while the last one waits", a_slot);
        assert (!(push_nibble && !nibble_free)) else $error("framer: 802.15.4 nibble of slot %0d overrun", a_slot);
        assert (!((cur_state == SYNC_LE_BLOCK2) && (cur_step == 12'd0) && (cur_count != 5'd0) && (samples_next == 7'd16) && !(frame_rate_known[a_slot] && !frame_s2[a_slot]) && !packet_over)) else $error("framer: coding of slot %0d not known at block 2", a_slot);
        assert (!((cur_state == SYNC_LE_BLOCK2) && (cur_step >= 12'd42) && !frame_length_known[a_slot] && !packet_over)) else $error("framer: length of slot %0d not known in time", a_slot);
      end
      assert (!(beat_push && beat_full && !beat_pop)) else $error("framer: packet beat fifo overrun");
      assert (!(a_valid && beat_hold && intake_quiet)) else $error("framer: sample of slot %0d reached stage b after the intake drained", a_slot);
      assert (!(a_valid && (cur_state == SYNC_LE_PREAMBLE) && candidate && (frame_lookup_req[a_slot] || (lk_valid && (lk_slot == a_slot))))) else $error("framer: preamble test of slot %0d while its lookup request waits", a_slot);
      assert (!(ev_write && a_valid && (a_slot == event_slot) && (cur_state == SYNC_SEARCH))) else $error("framer: frame event of slot %0d while it searches", event_slot);
      assert (!(estimate_take && estimate_pending && !estimate_done)) else $error("framer: estimate of slot %0d overruns the context store", est_slot);
      assert (!(freeze && correction_pending && !correction_done)) else $error("framer: correction of slot %0d overruns the context store", a_slot);
      assert (!(est_valid && freeze)) else $error("framer: estimate and symbol timing in one cycle");
      assert (!(a_valid && read_offset && offset_pending[a_slot])) else $error("framer: block 1 offset of slot %0d read twice", a_slot);

      if (ev_write && bit_valid) begin
        assert (bit_last == (count_zero && ((ev_state == FRAME_TERM1) || (ev_state == FRAME_TERM2)))) else $error("framer: block end of slot %0d out of place", event_slot);
        if (header_start) begin
          assert (frame_lookup_done[event_slot]) else $error("framer: slot %0d block 2 before its lookup response", event_slot);
          assert (!frame_lookup_req[event_slot]) else $error("framer: slot %0d access address still waiting for lookup", event_slot);
        end
      end
    end

endmodule
