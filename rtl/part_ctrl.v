module part_ctrl (
  input             clk,
  input             rst_n,
  input             scan_en,

  // partition ports
  input      [1:0]  part_id,
  input             smp_valid,
  input      [1:0]  smp_part,
  input      [2:0]  smp_slot,
  input      [7:0]  smp_i,
  input      [7:0]  smp_q,
  output reg        smp_credit,
  input             fc_valid,
  input      [15:0] fc_value,
  output reg        up_valid,
  output reg [1:0]  up_type,
  output reg [2:0]  up_slot,
  output reg [15:0] up_data,
  output reg        up_last,
  input             up_credit,
  input             dn_valid,
  input      [1:0]  dn_type,
  input      [1:0]  dn_part,
  input      [2:0]  dn_slot,
  input      [15:0] dn_data,

  // sample schedule
  output reg [2:0]  phase,
  output reg        sample_start,
  output reg [2:0]  sample_slot,
  output reg [7:0]  sample_i,
  output reg [7:0]  sample_q,
  output reg [15:0] fc,
  input             intake_hold,
  output            intake_quiet,

  // context memory requests and port
  input             fe_ctx_ce,
  input             fe_ctx_we,
  input      [5:0]  fe_ctx_addr,
  input      [63:0] fe_ctx_wdata,
  input             vit_ctx_ce,
  input             vit_ctx_we,
  input      [5:0]  vit_ctx_addr,
  input      [63:0] vit_ctx_wdata,
  input             fr_ctx_ce,
  input             fr_ctx_we,
  input      [5:0]  fr_ctx_addr,
  input      [31:0] fr_ctx_wdata,
  input      [31:0] fr_ctx_wmask,
  output            fr_ctx_grant,
  output            ctx_ce,
  output            ctx_we,
  output     [5:0]  ctx_addr,
  output     [63:0] ctx_wdata,
  output     [63:0] ctx_wmask,

  // frequency estimate
  input             est_valid,
  input      [2:0]  est_slot,
  input      [15:0] est_value,

  // lookup request and response
  input             lk_valid,
  input      [2:0]  lk_slot,
  input      [31:0] lk_addr,
  output            lk_ready,
  output            lk_resp_valid,
  output     [2:0]  lk_resp_slot,
  output            lk_resp_hit,
  output     [9:0]  lk_resp_index,

  // packet beats
  input             pkt_valid,
  input             pkt_end,
  input      [2:0]  pkt_slot,
  input      [15:0] pkt_data,
  input             pkt_last,
  output            pkt_ready,

  // configuration
  output reg [9:0]  thr_le_soft,
  output reg [9:0]  thr_zb_soft,
  output reg [5:0]  thr_le_hard,
  output reg [5:0]  thr_zb_hard,
  output     [23:0] crc_init,
  output     [47:0] chan_cfg
);

  localparam TYPE_ESTIMATE = 2'd0;
  localparam TYPE_LOOKUP   = 2'd1;
  localparam TYPE_DATA     = 2'd2;
  localparam TYPE_END      = 2'd3;

  // pin zone input registers
  reg [1:0]  id_q;
  reg        smp_valid_q;
  reg [1:0]  smp_part_q;
  reg [2:0]  smp_slot_q;
  reg [7:0]  smp_i_q;
  reg [7:0]  smp_q_q;
  reg        fc_valid_q;
  reg [15:0] fc_value_q;
  reg        up_credit_q;
  reg        dn_valid_q;
  reg [1:0]  dn_type_q;
  reg [1:0]  dn_part_q;
  reg [2:0]  dn_slot_q;
  reg [15:0] dn_data_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      id_q <= 2'd0;
      smp_valid_q <= 1'b0;
      smp_part_q <= 2'd0;
      smp_slot_q <= 3'd0;
      smp_i_q <= 8'd0;
      smp_q_q <= 8'd0;
      fc_valid_q <= 1'b0;
      fc_value_q <= 16'd0;
      up_credit_q <= 1'b0;
      dn_valid_q <= 1'b0;
      dn_type_q <= 2'd0;
      dn_part_q <= 2'd0;
      dn_slot_q <= 3'd0;
      dn_data_q <= 16'd0;
    end else begin
      id_q <= part_id;
      smp_valid_q <= smp_valid;
      smp_part_q <= smp_part;
      smp_slot_q <= smp_slot;
      smp_i_q <= smp_i;
      smp_q_q <= smp_q;
      fc_valid_q <= fc_valid;
      fc_value_q <= fc_value;
      up_credit_q <= up_credit;
      dn_valid_q <= dn_valid;
      dn_type_q <= dn_type;
      dn_part_q <= dn_part;
      dn_slot_q <= dn_slot;
      dn_data_q <= dn_data;
    end

  // phase counter
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase <= 3'd0;
    else if (phase == 3'd4)
      phase <= 3'd0;
    else
      phase <= phase + 3'd1;

  // input fifo
  wire        fifo_push = smp_valid_q && (smp_part_q == id_q);
  wire        fifo_pop;
  wire        fifo_empty;
  wire        fifo_full;
  wire [18:0] fifo_head;

  assign fifo_pop = (phase == 3'd4) && !fifo_empty && !intake_hold;

  reg_fifo #(.WIDTH(19), .DEPTH_LOG2(3)) u_input_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data ({smp_slot_q, smp_i_q, smp_q_q}),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .used      ()
  );

  // periods without a sample start, three of which empty the pipeline up to the framer's stage b
  reg [1:0] quiet_periods;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      quiet_periods <= 2'd0;
    else if (fifo_pop)
      quiet_periods <= 2'd0;
    else if ((phase == 3'd4) && (quiet_periods != 2'd3))
      quiet_periods <= quiet_periods + 2'd1;

  assign intake_quiet = (quiet_periods == 2'd3);

  // sample start and credit return
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_start <= 1'b0;
      smp_credit <= 1'b0;
    end else begin
      sample_start <= fifo_pop;
      smp_credit <= fifo_pop;
    end

  wire sample_clk;

  clock_gate u_sample_gate (
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .clk_in      (clk),
    .clk_out     (sample_clk)
  );

  always @(posedge sample_clk or negedge rst_n)
    if (!rst_n)
      sample_slot <= 3'd0;
    else
      sample_slot <= fifo_head[18:16];

  always @(posedge sample_clk) begin
    sample_i <= fifo_head[15:8];
    sample_q <= fifo_head[7:0];
  end

  // common correction in use
  wire fc_clk;

  clock_gate u_fc_gate (
    .enable      (fc_valid_q),
    .test_enable (scan_en),
    .clk_in      (clk),
    .clk_out     (fc_clk)
  );

  always @(posedge fc_clk or negedge rst_n)
    if (!rst_n)
      fc <= 16'd0;
    else
      fc <= fc_value_q;

  // context memory port by phase, the framer in phase 3 and in the decoder's phases when it is idle
  reg fe_turn;
  reg vit_turn;
  reg fr_turn;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fe_turn <= 1'b1;
      vit_turn <= 1'b0;
      fr_turn <= 1'b0;
    end else begin
      fe_turn <= (phase == 3'd3) || (phase == 3'd4);
      vit_turn <= (phase == 3'd0) || (phase == 3'd1);
      fr_turn <= (phase == 3'd2);
    end

  wire fe_take = fe_turn && fe_ctx_ce;
  wire vit_take = vit_turn && vit_ctx_ce;
  wire fr_take = fr_ctx_ce && (fr_turn || (vit_turn && !vit_ctx_ce));

  assign fr_ctx_grant = fr_take;
  assign ctx_ce = fe_take || vit_take || fr_take;
  assign ctx_we = fe_take ? fe_ctx_we : fr_take ? fr_ctx_we : vit_ctx_we;
  assign ctx_addr = fe_take ? fe_ctx_addr : fr_take ? fr_ctx_addr : vit_ctx_addr;
  assign ctx_wdata = fe_take ? fe_ctx_wdata : fr_take ? {32'd0, fr_ctx_wdata} : vit_ctx_wdata;
  assign ctx_wmask = fr_take ? {32'd0, fr_ctx_wmask} : {64{1'b1}};

  // down bus decode
  wire dn_mine = dn_valid_q && (dn_part_q == id_q);

  assign lk_resp_valid = dn_mine && (dn_type_q == 2'd0);
  assign lk_resp_slot = dn_slot_q;
  assign lk_resp_hit = dn_data_q[10];
  assign lk_resp_index = dn_data_q[9:0];

  reg [7:0] cfg_addr;
  reg [2:0] cfg_slot;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_addr <= 8'd0;
      cfg_slot <= 3'd0;
    end else if (dn_mine && (dn_type_q == 2'd1)) begin
      cfg_addr <= dn_data_q[7:0];
      cfg_slot <= dn_slot_q;
    end

  wire cfg_write = dn_mine && (dn_type_q == 2'd2);

  // one clock gate per register, addresses 0x00 to 0x05 and 0x08 + slot
  wire [11:0] cfg_select;
  wire [11:0] cfg_clk;

  genvar s;
  generate
    for (s = 0; s < 12; s = s + 1) begin : config_gate
      if (s < 6) begin : common
        assign cfg_select[s] = cfg_write && (cfg_addr == s);
      end else begin : channel
        localparam integer SLOT = s - 6;
        assign cfg_select[s] = cfg_write && (cfg_addr == 8'h08) && (cfg_slot == SLOT[2:0]);
      end

      clock_gate u_gate (
        .enable      (cfg_select[s]),
        .test_enable (scan_en),
        .clk_in      (clk),
        .clk_out     (cfg_clk[s])
      );
    end
  endgenerate

  always @(posedge cfg_clk[0] or negedge rst_n)
    if (!rst_n)
      thr_le_soft <= 10'd80;
    else
      thr_le_soft <= dn_data_q[9:0];

  always @(posedge cfg_clk[1] or negedge rst_n)
    if (!rst_n)
      thr_zb_soft <= 10'd120;
    else
      thr_zb_soft <= dn_data_q[9:0];

  always @(posedge cfg_clk[2] or negedge rst_n)
    if (!rst_n)
      thr_le_hard <= 6'd28;
    else
      thr_le_hard <= dn_data_q[5:0];

  always @(posedge cfg_clk[3] or negedge rst_n)
    if (!rst_n)
      thr_zb_hard <= 6'd26;
    else
      thr_zb_hard <= dn_data_q[5:0];

  reg [15:0] crc_low;
  reg [7:0]  crc_high;

  always @(posedge cfg_clk[4] or negedge rst_n)
    if (!rst_n)
      crc_low <= 16'h5555;
    else
      crc_low <= dn_data_q;

  always @(posedge cfg_clk[5] or negedge rst_n)
    if (!rst_n)
      crc_high <= 8'h55;
    else
      crc_high <= dn_data_q[7:0];

  assign crc_init = {crc_high, crc_low};

  generate
    for (s = 0; s < 6; s = s + 1) begin : channel_config
      reg [7:0] value;

      always @(posedge cfg_clk[s + 6] or negedge rst_n)
        if (!rst_n)
          value <= 8'hC0;
        else
          value <= dn_data_q[7:0];

      assign chan_cfg[8*s +: 8] = value;
    end
  endgenerate

  // up bus arbiter: a lookup beat first, then an estimate, then a packet beat
  reg        lookup_low;
  reg        end_open;
  reg [2:0]  credit;
  reg        est_held;
  reg [2:0]  est_held_slot;
  reg [15:0] est_held_value;

  wire send_lookup = lk_valid && !lookup_low;
  wire send_lookup_low = lookup_low;
  wire lookup_beat = send_lookup || send_lookup_low;
  wire send_held_est = !lookup_beat && est_held;
  wire send_new_est = !lookup_beat && !est_held && est_valid;
  wire estimate_beat = send_held_est || send_new_est;

  // an end message takes its three credits with its first beat, so its later beats never wait for one
  wire packet_allowed = (pkt_end && !end_open) ? (credit >= 3'd3) : (credit != 3'd0);
  wire packet_beat = !lookup_beat && !estimate_beat && pkt_valid && packet_allowed;

  assign lk_ready = send_lookup_low;
  assign pkt_ready = packet_beat;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lookup_low <= 1'b0;
      end_open <= 1'b0;
    end else begin
      lookup_low <= send_lookup;
      if (packet_beat && pkt_end)
        end_open <= !pkt_last;
    end

  // an estimate waits only behind the two beats of a lookup
  wire hold_est = est_valid && !send_new_est;
  wire hold_clk;

  clock_gate u_hold_gate (
    .enable      (hold_est),
    .test_enable (scan_en),
    .clk_in      (clk),
    .clk_out     (hold_clk)
  );

  always @(posedge hold_clk or negedge rst_n)
    if (!rst_n)
      est_held_slot <= 3'd0;
    else
      est_held_slot <= est_slot;

  always @(posedge hold_clk)
    est_held_value <= est_value;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      est_held <= 1'b0;
    else if (hold_est)
      est_held <= 1'b1;
    else if (send_held_est)
      est_held <= 1'b0;

  // one credit per packet beat, four at reset
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      credit <= 3'd4;
    else
      credit <= credit + {2'b00, up_credit_q} - {2'b00, packet_beat};

  // pin zone output registers
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      up_valid <= 1'b0;
      up_type <= 2'd0;
      up_slot <= 3'd0;
      up_data <= 16'd0;
      up_last <= 1'b0;
    end else begin
      up_valid <= lookup_beat || estimate_beat || packet_beat;
      if (send_lookup) begin
        up_type <= TYPE_LOOKUP;
        up_slot <= lk_slot;
        up_data <= lk_addr[31:16];
        up_last <= 1'b0;
      end else if (send_lookup_low) begin
        up_type <= TYPE_LOOKUP;
        up_slot <= lk_slot;
        up_data <= lk_addr[15:0];
        up_last <= 1'b1;
      end else if (send_held_est) begin
        up_type <= TYPE_ESTIMATE;
        up_slot <= est_held_slot;
        up_data <= est_held_value;
        up_last <= 1'b1;
      end else if (send_new_est) begin
        up_type <= TYPE_ESTIMATE;
        up_slot <= est_slot;
        up_data <= est_value;
        up_last <= 1'b1;
      end else if (packet_beat) begin
        up_type <= pkt_end ? TYPE_END : TYPE_DATA;
        up_slot <= pkt_slot;
        up_data <= pkt_data;
        up_last <= pkt_last;
      end
    end

  // lookup age per slot, from the cycle the framer raises the request to the captured response
  reg        lookup_seen;
  reg [23:0] lookup_age;
  reg [5:0]  lookup_open;

  wire lookup_raised = lk_valid && !lookup_seen;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      lookup_seen <= 1'b0;
    else
      lookup_seen <= lk_valid && !lk_ready;

  generate
    for (s = 0; s < 6; s = s + 1) begin : lookup_timer
      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          lookup_open[s] <= 1'b0;
          lookup_age[4*s +: 4] <= 4'd0;
        end else if (lookup_raised && (lk_slot == s)) begin
          lookup_open[s] <= 1'b1;
          lookup_age[4*s +: 4] <= 4'd1;
        end else if (lk_resp_valid && (lk_resp_slot == s)) begin
          lookup_open[s] <= 1'b0;
        end else if (lookup_open[s] && (lookup_age[4*s +: 4] != 4'd15)) begin
          lookup_age[4*s +: 4] <= lookup_age[4*s +: 4] + 4'd1;
        end
    end
  endgenerate

  // estimate age while it is held
  reg [1:0] est_age;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      est_age <= 2'd0;
    else if (hold_est)
      est_age <= 2'd1;
    else if (est_held && (est_age != 2'd3))
      est_age <= est_age + 2'd1;

  // estimates waiting for the correction, bit k set at age k + 1, cleared as fc_valid_q loads fc
  reg [7:0] correction_wait;
  wire [7:0] correction_left;

  assign correction_left[7] = correction_wait[7] && !fc_valid_q;
  generate
    for (s = 0; s < 7; s = s + 1) begin : oldest_estimate
      assign correction_left[s] = correction_wait[s] && !(fc_valid_q && (correction_wait[7:s+1] == 0));
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      correction_wait <= 8'd0;
    else
      correction_wait <= {correction_left[6:0], est_valid};

  // lookup spacing as the top relies on it
  reg [2:0] lookup_gap;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      lookup_gap <= 3'd4;
    else if (send_lookup)
      lookup_gap <= 3'd0;
    else if (lookup_gap != 3'd4)
      lookup_gap <= lookup_gap + 3'd1;

  // checks start on the first edge after reset
  reg checking;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always @(posedge clk)
    if (checking) begin
      assert (!fe_ctx_ce || (phase == 3'd0) || (phase == 3'd4)) else $error("part_ctrl: front end context access in phase %0d", phase);
      assert (!(fe_ctx_ce && fe_ctx_we) || (phase == 3'd4)) else $error("part_ctrl: front end context write in phase %0d", phase);
      assert (!(fe_ctx_ce && !fe_ctx_we) || (phase == 3'd0)) else $error("part_ctrl: front end context read in phase %0d", phase);
      assert (!vit_ctx_ce || (phase == 3'd1) || (phase == 3'd2)) else $error("part_ctrl: decoder context access in phase %0d", phase);
      assert (!(vit_ctx_ce && vit_ctx_we) || (phase == 3'd2)) else $error("part_ctrl: decoder context write in phase %0d", phase);
      assert (!(vit_ctx_ce && !vit_ctx_we) || (phase == 3'd1)) else $error("part_ctrl: decoder context read in phase %0d", phase);
      assert (!fr_take || (phase == 3'd1) || (phase == 3'd2) || (phase == 3'd3)) else $error("part_ctrl: framer context access in phase %0d", phase);
      assert (!(fe_take && (vit_take || fr_take)) && !(vit_take && fr_take)) else $error("part_ctrl: two context accesses in one cycle");
      assert (!(fifo_push && fifo_full)) else $error("part_ctrl: sample without credit");
      assert (!(est_valid && est_held)) else $error("part_ctrl: estimate overrun");
      assert (!(send_held_est && (est_age > 2'd2))) else $error("part_ctrl: estimate launched %0d cycles after it was ready", est_age);
      assert (!correction_left[7]) else $error("part_ctrl: no correction within 8 cycles of an estimate");
      assert (!(lookup_seen && !lookup_low)) else $error("part_ctrl: lookup request of slot %0d waited", lk_slot);
      assert (!(send_lookup && (lookup_gap != 3'd4))) else $error("part_ctrl: lookup requests %0d cycles apart", lookup_gap);
      assert (!(send_lookup_low && !lk_valid)) else $error("part_ctrl: lookup request withdrawn");
      assert (!(up_credit_q && (credit + {2'b00, up_credit_q} - {2'b00, packet_beat} > 3'd4))) else $error("part_ctrl: up credit overflow");
      assert (!(end_open && packet_beat && !pkt_end)) else $error("part_ctrl: packet data inside an end message");
      if (lk_resp_valid) begin
        assert (lookup_open[lk_resp_slot]) else $error("part_ctrl: lookup response for slot %0d without request", lk_resp_slot);
        assert (lookup_age[4*lk_resp_slot +: 4] <= 4'd10) else $error("part_ctrl: lookup response for slot %0d after %0d cycles", lk_resp_slot, lookup_age[4*lk_resp_slot +: 4]);
      end
    end

endmodule
