module viterbi (
  input             clk,
  input             rst_n,
  input      [2:0]  phase,

  input             step_valid,
  input      [2:0]  step_slot,
  input             step_first,
  input             step_last,
  input      [9:0]  step_bm0,
  input      [9:0]  step_bm1,
  output            step_ready,
  input             release_pause,
  output     [5:0]  release_wait,

  output reg        vit_ctx_ce,
  output reg        vit_ctx_we,
  output reg [5:0]  vit_ctx_addr,
  output     [63:0] vit_ctx_wdata,
  input      [63:0] ctx_rdata,

  output reg        surv_a_ce,
  output            surv_a_we,
  output     [7:0]  surv_a_addr,
  output     [31:0] surv_a_wdata,
  output     [31:0] surv_a_wmask,
  output            surv_b_ce,
  output     [7:0]  surv_b_addr,
  input      [31:0] surv_b_rdata,

  output            bit_valid,
  output     [2:0]  bit_slot,
  output            bit_value,
  output            bit_last
);

  localparam SLOTS = 6;

  wire [7*SLOTS-1:0] position_all;
  wire [6*SLOTS-1:0] pending_all;
  wire [3*SLOTS-1:0] start_state_all;
  wire [SLOTS-1:0]   hold_all;
  wire [SLOTS-1:0]   queued_all;
  wire [SLOTS-1:0]   flush_all;

  // step intake, phase 0 only
  wire [5:0] pending_slot = pending_all[6*step_slot +: 6];
  wire [5:0] pending_next = step_first ? 6'd1 : pending_slot + 6'd1;
  wire       request_next = step_last | (pending_next == 6'd32);

  wire [7:0] hold_slot = {2'b00, hold_all};

  assign step_ready = (phase == 3'd0) & ~hold_slot[step_slot];

  wire take = step_valid & step_ready;

  // only a slot held within its packet has another step coming
  assign release_wait = hold_all & ~flush_all;

  reg        acs_valid;
  reg [2:0]  acs_slot;
  reg [6:0]  acs_position;
  reg [1:0]  acs_count;
  reg        acs_bypass;
  reg        acs_request;
  reg        acs_last;
  reg [7:0]  acs_bm0;
  reg [7:0]  acs_bm1;

  reg        norm_valid;
  reg [2:0]  norm_slot;
  reg        norm_request;
  reg        norm_last;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      acs_valid <= 1'b0;
      acs_slot <= 3'd0;
      acs_position <= 7'd0;
      acs_count <= 2'd0;
      acs_bypass <= 1'b0;
      acs_request <= 1'b0;
      acs_last <= 1'b0;
    end else if (take) begin
      acs_valid <= 1'b1;
      acs_slot <= step_slot;
      acs_position <= position_all[7*step_slot +: 7];
      acs_count <= (pending_next <= 6'd3) ? pending_next[1:0] : 2'd0;
      acs_bypass <= norm_valid & (norm_slot == step_slot);
      acs_request <= request_next;
      acs_last <= step_last;
    end else if (phase == 3'd4) begin
      acs_valid <= 1'b0;
    end

  // branch metrics keep bits 9:2, which bounds the path metric spread to 8 bits
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      acs_bm0 <= 8'd0;
      acs_bm1 <= 8'd0;
    end else if (take) begin
      acs_bm0 <= step_bm0[9:2];
      acs_bm1 <= step_bm1[9:2];
    end

  // path metrics of the step in phase 3, when word 1 of the context is in
  reg  [63:0] metric;
  reg  [63:0] metric_in;
  wire [63:0] metric_start = {{7{8'hFF}}, 8'h00};

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      metric_in <= 64'd0;
    else if (phase == 3'd3 && acs_valid)
      metric_in <= (acs_count == 2'd1) ? metric_start : acs_bypass ? metric : ctx_rdata;

  // add, compare, select in phase 4

  // in the first three steps of a block every survivor is taken from predecessor {0, s[2:1]},
  // the only one that the encoder can have reached from state 0
  wire hold_zero = acs_count != 2'd0;

  wire [79:0] acs_raw;
  wire [7:0]  acs_decision;

  viterbi_acs u_acs (
    .metric    (metric_in),
    .bm0       (acs_bm0),
    .bm1       (acs_bm1),
    .hold_zero (hold_zero),
    .raw       (acs_raw),
    .decision  (acs_decision)
  );

  wire acs_now = (phase == 3'd4) & acs_valid;

  reg [79:0] raw;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      raw <= 80'd0;
    else if (acs_now)
      raw <= acs_raw;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_slot <= 3'd0;
      norm_request <= 1'b0;
      norm_last <= 1'b0;
    end else if (phase == 3'd4) begin
      norm_valid <= acs_valid;
      norm_slot <= acs_slot;
      norm_request <= acs_request;
      norm_last <= acs_last;
    end

  // survivor write in phase 0, one byte of decisions per step, where slot s owns words 32s
  // to 32s+31 as a ring of 128 steps
  reg [4:0] surv_word;
  reg [2:0] surv_slot;
  reg [3:0] surv_byte;
  reg [7:0] surv_decision;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      surv_a_ce <= 1'b0;
      surv_word <= 5'd0;
      surv_slot <= 3'd0;
      surv_byte <= 4'd0;
      surv_decision <= 8'd0;
    end else begin
      surv_a_ce <= acs_now;
      if (acs_now) begin
        surv_word <= acs_position[6:2];
        surv_slot <= acs_slot;
        surv_byte <= 4'b0001 << acs_position[1:0];
        surv_decision <= acs_decision;
      end
    end

  assign surv_a_we = 1'b1;
  assign surv_a_addr = {surv_slot, surv_word};
  assign surv_a_wdata = {4{surv_decision}};
  assign surv_a_wmask = {{8{surv_byte[3]}}, {8{surv_byte[2]}}, {8{surv_byte[1]}}, {8{surv_byte[0]}}};

  // smallest path metric in phase 0
  wire signed [9:0] raw0 = raw[9:0];
  wire signed [9:0] raw1 = raw[19:10];
  wire signed [9:0] raw2 = raw[29:20];
  wire signed [9:0] raw3 = raw[39:30];
  wire signed [9:0] raw4 = raw[49:40];
  wire signed [9:0] raw5 = raw[59:50];
  wire signed [9:0] raw6 = raw[69:60];
  wire signed [9:0] raw7 = raw[79:70];

  wire signed [9:0] low01 = (raw1 < raw0) ? raw1 : raw0;
  wire signed [9:0] low23 = (raw3 < raw2) ? raw3 : raw2;
  wire signed [9:0] low45 = (raw5 < raw4) ? raw5 : raw4;
  wire signed [9:0] low67 = (raw7 < raw6) ? raw7 : raw6;
  wire signed [9:0] low03 = (low23 < low01) ? low23 : low01;
  wire signed [9:0] low47 = (low67 < low45) ? low67 : low45;
  wire signed [9:0] low07 = (low47 < low03) ? low47 : low03;

  reg signed [9:0] minimum;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      minimum <= 10'sd0;
    else if (phase == 3'd0)
      minimum <= low07;

  // normalization in phase 1, costs relative to the best state and held at 255
  reg [63:0] metric_next;
  reg [7:0]  at_minimum;
  reg [2:0]  best;
  reg [9:0]  difference;
  integer    k;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      difference = raw[10*k +: 10] - minimum;
      metric_next[8*k +: 8] = (difference[9:8] != 2'd0) ? 8'hFF : difference[7:0];
      at_minimum[k] = raw[10*k +: 10] == minimum;
    end
    best = 3'd7;
    for (k = 7; k >= 0; k = k - 1)
      if (at_minimum[k])
        best = k[2:0];
  end

  wire norm_now = (phase == 3'd1) & norm_valid;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      metric <= 64'd0;
    else if (norm_now)
      metric <= metric_next;

  assign vit_ctx_wdata = metric;

  // context port, read in phase 1 and write back in phase 2 of the next period
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      vit_ctx_ce <= 1'b0;
      vit_ctx_we <= 1'b0;
      vit_ctx_addr <= 6'd0;
    end else begin
      vit_ctx_ce <= (take & (pending_next != 6'd1)) | ((phase == 3'd1) & norm_valid);
      vit_ctx_we <= (phase == 3'd1) & norm_valid;
      if (take)
        vit_ctx_addr <= {step_slot, 3'd1};
      else if (phase == 3'd1)
        vit_ctx_addr <= {norm_slot, 3'd1};
    end

  // traceback requests, round robin over the slots
  reg [2:0] last_served;
  reg [2:0] pick;
  reg       found;
  reg [3:0] candidate;
  integer   i;

  always @* begin
    pick = 3'd0;
    found = 1'b0;
    for (i = 1; i <= SLOTS; i = i + 1) begin
      candidate = {1'b0, last_served} + i[3:0];
      if (candidate >= SLOTS)
        candidate = candidate - SLOTS;
      if (!found && queued_all[candidate]) begin
        pick = candidate[2:0];
        found = 1'b1;
      end
    end
  end

  wire request_ready;
  wire release_end;
  wire start = found & request_ready;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      last_served <= SLOTS - 1;
    else if (start)
      last_served <= pick;

  viterbi_traceback u_traceback (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (found),
    .request_ready    (request_ready),
    .request_slot     (pick),
    .request_position (position_all[7*pick +: 7] - 7'd1),
    .request_length   (pending_all[6*pick +: 6]),
    .request_state    (start_state_all[3*pick +: 3]),
    .request_flush    (flush_all[pick]),
    .write_next       (acs_now),
    .pause            (release_pause),
    .surv_b_ce        (surv_b_ce),
    .surv_b_addr      (surv_b_addr),
    .surv_b_rdata     (surv_b_rdata),
    .bit_valid        (bit_valid),
    .bit_slot         (bit_slot),
    .bit_value        (bit_value),
    .bit_last         (bit_last),
    .release_end      (release_end)
  );

  // slot state, where a slot whose traceback is due takes no step until the bits that the
  // traceback releases have left, so the framer sees them before the slot's next step and
  // the traceback can take the ring position and pending count at its start
  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : slot
      reg [6:0] position;
      reg [5:0] pending;
      reg       hold;
      reg       queued;
      reg [2:0] start_state;
      reg       flush;

      wire [5:0] pending_step = step_first ? 6'd1 : pending + 6'd1;
      wire       take_slot = step_valid & (phase == 3'd0) & ~hold & (step_slot == s);

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          position <= 7'd0;
          pending <= 6'd0;
          hold <= 1'b0;
          queued <= 1'b0;
          start_state <= 3'd0;
          flush <= 1'b0;
        end else begin
          if (take_slot) begin
            position <= position + 7'd1;
            pending <= pending_step;
            hold <= step_last | (pending_step == 6'd32);
          end
          if (take_slot && (step_last || (pending_step == 6'd32)))
            flush <= step_last;
          if (start && pick == s) begin
            pending <= flush ? 6'd0 : 6'd24;
            queued <= 1'b0;
          end
          if (release_end && bit_slot == s)
            hold <= 1'b0;
          if (norm_now && norm_request && norm_slot == s) begin
            queued <= 1'b1;
            start_state <= norm_last ? 3'd0 : best;
            flush <= norm_last;
          end
        end

      assign position_all[7*s +: 7] = position;
      assign pending_all[6*s +: 6] = pending;
      assign start_state_all[3*s +: 3] = start_state;
      assign hold_all[s] = hold;
      assign queued_all[s] = queued;
      assign flush_all[s] = flush;
    end
  endgenerate

  always @(posedge clk)
    if (rst_n) begin
      if (step_valid)
        assert (step_slot < SLOTS) else $error("viterbi: step for slot %0d", step_slot);
      if (take)
        assert (!acs_valid) else $error("viterbi: step taken before the last one was added");
      if (surv_b_ce)
        assert (!surv_a_ce) else $error("viterbi: survivor read and write in one cycle");
    end

endmodule
