module demod_part #(
  parameter LANES = 6
) (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [1:0]  scan_in,
  output [1:0]  scan_out,

  input  [1:0]  part_id,

  input         smp_valid,
  input  [1:0]  smp_part,
  input  [2:0]  smp_slot,
  input  [7:0]  smp_i,
  input  [7:0]  smp_q,
  output        smp_credit,

  input         fc_valid,
  input  [15:0] fc_value,

  output        up_valid,
  output [1:0]  up_type,
  output [2:0]  up_slot,
  output [15:0] up_data,
  output        up_last,
  input         up_credit,

  input         dn_valid,
  input  [1:0]  dn_type,
  input  [1:0]  dn_part,
  input  [2:0]  dn_slot,
  input  [15:0] dn_data
);

  // the chains are stitched by the flow
  assign scan_out = 2'b00;

  // sample schedule
  wire [2:0]  phase;
  wire        sample_start;
  wire [2:0]  sample_slot;
  wire [7:0]  sample_i;
  wire [7:0]  sample_q;
  wire [15:0] fc;
  wire        beat_hold;
  wire        coding_hold;
  wire        intake_quiet;

  // context memory
  wire        fe_ctx_ce;
  wire        fe_ctx_we;
  wire [5:0]  fe_ctx_addr;
  wire [63:0] fe_ctx_wdata;
  wire        vit_ctx_ce;
  wire        vit_ctx_we;
  wire [5:0]  vit_ctx_addr;
  wire [63:0] vit_ctx_wdata;
  wire        fr_ctx_ce;
  wire        fr_ctx_we;
  wire [5:0]  fr_ctx_addr;
  wire [31:0] fr_ctx_wdata;
  wire [31:0] fr_ctx_wmask;
  wire        fr_ctx_grant;
  wire        ctx_ce;
  wire        ctx_we;
  wire [5:0]  ctx_addr;
  wire [63:0] ctx_wdata;
  wire [63:0] ctx_wmask;
  wire [63:0] ctx_rdata;

  // history and survivor memories
  wire        hist_ce;
  wire        hist_we;
  wire [8:0]  hist_addr;
  wire [31:0] hist_wdata;
  wire [31:0] hist_wmask;
  wire [31:0] hist_rdata;
  wire        surv_a_ce;
  wire        surv_a_we;
  wire [7:0]  surv_a_addr;
  wire [31:0] surv_a_wdata;
  wire [31:0] surv_a_wmask;
  wire        surv_b_ce;
  wire [7:0]  surv_b_addr;
  wire [31:0] surv_b_rdata;

  // front end
  wire        fslot_we;
  wire [2:0]  fslot_slot;
  wire [15:0] fslot_value;
  wire        rot_valid;
  wire [2:0]  rot_slot;
  wire [15:0] rot_phase;
  wire [15:0] rot_offset;
  wire        soft_valid;
  wire [2:0]  soft_slot;
  wire [3:0]  soft_value;
  wire        est_valid;
  wire [2:0]  est_slot;
  wire [15:0] est_value;
  wire [5:0]  search_le;
  wire [5:0]  search_zb;

  // correlator results
  wire         res_valid;
  wire [2:0]   res_slot;
  wire [9:0]   res_zb0;
  wire [3:0]   res_symbol;
  wire [9:0]   res_le_pre;
  wire [9:0]   res_s8_0;
  wire [9:0]   res_s8_1;
  wire [9:0]   res_s2_0;
  wire [9:0]   res_s2_1;
  wire         res_hle_valid;
  wire [6:0]   res_hle_value;
  wire [3:0]   res_hle_h;
  wire         res_hzb_valid;
  wire [6:0]   res_hzb_value;
  wire [3:0]   res_hzb_h;

  // decoder
  wire        step_valid;
  wire [2:0]  step_slot;
  wire        step_first;
  wire        step_last;
  wire [9:0]  step_bm0;
  wire [9:0]  step_bm1;
  wire        step_ready;
  wire        bit_valid;
  wire [2:0]  bit_slot;
  wire        bit_value;
  wire        bit_last;
  wire        release_pause;
  wire [5:0]  release_wait;

  // lookup and packet beats
  wire        lk_valid;
  wire [2:0]  lk_slot;
  wire [31:0] lk_addr;
  wire        lk_ready;
  wire        lk_resp_valid;
  wire [2:0]  lk_resp_slot;
  wire        lk_resp_hit;
  wire [9:0]  lk_resp_index;
  wire        pkt_valid;
  wire        pkt_end;
  wire [2:0]  pkt_slot;
  wire [15:0] pkt_data;
  wire        pkt_last;
  wire        pkt_ready;

  // configuration
  wire [9:0]  thr_le_soft;
  wire [9:0]  thr_zb_soft;
  wire [5:0]  thr_le_hard;
  wire [5:0]  thr_zb_hard;
  wire [23:0] crc_init;
  wire [47:0] chan_cfg;

  part_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .part_id       (part_id),
    .smp_valid     (smp_valid),
    .smp_part      (smp_part),
    .smp_slot      (smp_slot),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_credit    (smp_credit),
    .fc_valid      (fc_valid),
    .fc_value      (fc_value),
    .up_valid      (up_valid),
    .up_type       (up_type),
    .up_slot       (up_slot),
    .up_data       (up_data),
    .up_last       (up_last),
    .up_credit     (up_credit),
    .dn_valid      (dn_valid),
    .dn_type       (dn_type),
    .dn_part       (dn_part),
    .dn_slot       (dn_slot),
    .dn_data       (dn_data),
    .phase         (phase),
    .sample_start  (sample_start),
    .sample_slot   (sample_slot),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .fc            (fc),
    .intake_hold   (beat_hold || coding_hold),
    .intake_quiet  (intake_quiet),
    .fe_ctx_ce     (fe_ctx_ce),
    .fe_ctx_we     (fe_ctx_we),
    .fe_ctx_addr   (fe_ctx_addr),
    .fe_ctx_wdata  (fe_ctx_wdata),
    .vit_ctx_ce    (vit_ctx_ce),
    .vit_ctx_we    (vit_ctx_we),
    .vit_ctx_addr  (vit_ctx_addr),
    .vit_ctx_wdata (vit_ctx_wdata),
    .fr_ctx_ce     (fr_ctx_ce),
    .fr_ctx_we     (fr_ctx_we),
    .fr_ctx_addr   (fr_ctx_addr),
    .fr_ctx_wdata  (fr_ctx_wdata),
    .fr_ctx_wmask  (fr_ctx_wmask),
    .fr_ctx_grant  (fr_ctx_grant),
    .ctx_ce        (ctx_ce),
    .ctx_we        (ctx_we),
    .ctx_addr      (ctx_addr),
    .ctx_wdata     (ctx_wdata),
    .ctx_wmask     (ctx_wmask),
    .est_valid     (est_valid),
    .est_slot      (est_slot),
    .est_value     (est_value),
    .lk_valid      (lk_valid),
    .lk_slot       (lk_slot),
    .lk_addr       (lk_addr),
    .lk_ready      (lk_ready),
    .lk_resp_valid (lk_resp_valid),
    .lk_resp_slot  (lk_resp_slot),
    .lk_resp_hit   (lk_resp_hit),
    .lk_resp_index (lk_resp_index),
    .pkt_valid     (pkt_valid),
    .pkt_end       (pkt_end),
    .pkt_slot      (pkt_slot),
    .pkt_data      (pkt_data),
    .pkt_last      (pkt_last),
    .pkt_ready     (pkt_ready),
    .thr_le_soft   (thr_le_soft),
    .thr_zb_soft   (thr_zb_soft),
    .thr_le_hard   (thr_le_hard),
    .thr_zb_hard   (thr_zb_hard),
    .crc_init      (crc_init),
    .chan_cfg      (chan_cfg)
  );

  derotator u_derotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .sample_start (sample_start),
    .sample_slot  (sample_slot),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .fc           (fc),
    .fslot_we     (fslot_we),
    .fslot_slot   (fslot_slot),
    .fslot_value  (fslot_value),
    .rot_valid    (rot_valid),
    .rot_slot     (rot_slot),
    .rot_phase    (rot_phase),
    .rot_offset   (rot_offset)
  );

  discriminator u_discriminator (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .sample_start (sample_start),
    .sample_slot  (sample_slot),
    .rot_valid    (rot_valid),
    .rot_slot     (rot_slot),
    .rot_phase    (rot_phase),
    .rot_offset   (rot_offset),
    .fe_ctx_ce    (fe_ctx_ce),
    .fe_ctx_we    (fe_ctx_we),
    .fe_ctx_addr  (fe_ctx_addr),
    .fe_ctx_wdata (fe_ctx_wdata),
    .ctx_rdata    (ctx_rdata),
    .soft_valid   (soft_valid),
    .soft_slot    (soft_slot),
    .soft_value   (soft_value),
    .est_valid    (est_valid),
    .est_slot     (est_slot),
    .est_value    (est_value)
  );

  correlator_bank #(.LANES(LANES)) u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .sample_start  (sample_start),
    .sample_slot   (sample_slot),
    .soft_valid    (soft_valid),
    .soft_slot     (soft_slot),
    .soft_value    (soft_value),
    .search_le     (search_le),
    .search_zb     (search_zb),
    .hist_ce       (hist_ce),
    .hist_we       (hist_we),
    .hist_addr     (hist_addr),
    .hist_wdata    (hist_wdata),
    .hist_wmask    (hist_wmask),
    .hist_rdata    (hist_rdata),
    .res_valid     (res_valid),
    .res_slot      (res_slot),
    .res_soft      (),
    .res_zb0       (res_zb0),
    .res_symbol    (res_symbol),
    .res_le_pre    (res_le_pre),
    .res_s8_0      (res_s8_0),
    .res_s8_1      (res_s8_1),
    .res_s2_0      (res_s2_0),
    .res_s2_1      (res_s2_1),
    .res_hle_valid (res_hle_valid),
    .res_hle_value (res_hle_value),
    .res_hle_h     (res_hle_h),
    .res_hzb_valid (res_hzb_valid),
    .res_hzb_value (res_hzb_value),
    .res_hzb_h     (res_hzb_h)
  );

  viterbi u_viterbi (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .step_valid    (step_valid),
    .step_slot     (step_slot),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_bm0      (step_bm0),
    .step_bm1      (step_bm1),
    .step_ready    (step_ready),
    .release_pause (release_pause),
    .release_wait  (release_wait),
    .vit_ctx_ce    (vit_ctx_ce),
    .vit_ctx_we    (vit_ctx_we),
    .vit_ctx_addr  (vit_ctx_addr),
    .vit_ctx_wdata (vit_ctx_wdata),
    .ctx_rdata     (ctx_rdata),
    .surv_a_ce     (surv_a_ce),
    .surv_a_we     (surv_a_we),
    .surv_a_addr   (surv_a_addr),
    .surv_a_wdata  (surv_a_wdata),
    .surv_a_wmask  (surv_a_wmask),
    .surv_b_ce     (surv_b_ce),
    .surv_b_addr   (surv_b_addr),
    .surv_b_rdata  (surv_b_rdata),
    .bit_valid     (bit_valid),
    .bit_slot      (bit_slot),
    .bit_value     (bit_value),
    .bit_last      (bit_last)
  );

  framer u_framer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_slot      (res_slot),
    .res_zb0       (res_zb0),
    .res_symbol    (res_symbol),
    .res_le_pre    (res_le_pre),
    .res_s8_0      (res_s8_0),
    .res_s8_1      (res_s8_1),
    .res_s2_0      (res_s2_0),
    .res_s2_1      (res_s2_1),
    .res_hle_valid (res_hle_valid),
    .res_hle_value (res_hle_value),
    .res_hle_h     (res_hle_h),
    .res_hzb_valid (res_hzb_valid),
    .res_hzb_value (res_hzb_value),
    .res_hzb_h     (res_hzb_h),
    .est_valid     (est_valid),
    .est_slot      (est_slot),
    .est_value     (est_value),
    .fc            (fc),
    .fr_ctx_ce     (fr_ctx_ce),
    .fr_ctx_we     (fr_ctx_we),
    .fr_ctx_addr   (fr_ctx_addr),
    .fr_ctx_wdata  (fr_ctx_wdata),
    .fr_ctx_wmask  (fr_ctx_wmask),
    .fr_ctx_grant  (fr_ctx_grant),
    .ctx_rdata     (ctx_rdata[31:0]),
    .thr_le_soft   (thr_le_soft),
    .thr_zb_soft   (thr_zb_soft),
    .thr_le_hard   (thr_le_hard),
    .thr_zb_hard   (thr_zb_hard),
    .crc_init      (crc_init),
    .chan_cfg      (chan_cfg),
    .search_le     (search_le),
    .search_zb     (search_zb),
    .fslot_we      (fslot_we),
    .fslot_slot    (fslot_slot),
    .fslot_value   (fslot_value),
    .step_valid    (step_valid),
    .step_slot     (step_slot),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_bm0      (step_bm0),
    .step_bm1      (step_bm1),
    .step_ready    (step_ready),
    .bit_valid     (bit_valid),
    .bit_slot      (bit_slot),
    .bit_value     (bit_value),
    .bit_last      (bit_last),
    .release_pause (release_pause),
    .release_wait  (release_wait),
    .lk_valid      (lk_valid),
    .lk_slot       (lk_slot),
    .lk_addr       (lk_addr),
    .lk_ready      (lk_ready),
    .lk_resp_valid (lk_resp_valid),
    .lk_resp_slot  (lk_resp_slot),
    .lk_resp_hit   (lk_resp_hit),
    .lk_resp_index (lk_resp_index),
    .pkt_valid     (pkt_valid),
    .pkt_end       (pkt_end),
    .pkt_slot      (pkt_slot),
    .pkt_data      (pkt_data),
    .pkt_last      (pkt_last),
    .pkt_ready     (pkt_ready),
    .beat_hold     (beat_hold),
    .coding_hold   (coding_hold),
    .intake_quiet  (intake_quiet)
  );

  sram_1p_512x32 u_hist (
    .clk   (clk),
    .ce    (hist_ce),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata),
    .wmask (hist_wmask),
    .rdata (hist_rdata)
  );

  sram_2p_256x32 u_surv (
    .clk     (clk),
    .a_ce    (surv_a_ce),
    .a_we    (surv_a_we),
    .a_addr  (surv_a_addr),
    .a_wdata (surv_a_wdata),
    .a_wmask (surv_a_wmask),
    .b_ce    (surv_b_ce),
    .b_addr  (surv_b_addr),
    .b_rdata (surv_b_rdata)
  );

  sram_1p_64x64 u_ctx (
    .clk   (clk),
    .ce    (ctx_ce),
    .we    (ctx_we),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .wmask (ctx_wmask),
    .rdata (ctx_rdata)
  );

endmodule
