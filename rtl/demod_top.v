module demod_top (
  input         smp_valid,
  input  [7:0]  smp_i,
  input  [7:0]  smp_q,
  input  [4:0]  smp_tag,
  output        smp_ready,
  output        sample_clk,

  output [31:0] m_axis_tdata,
  output [3:0]  m_axis_tkeep,
  output        m_axis_tlast,
  output        m_axis_tvalid,
  input         m_axis_tready,
  output        stream_clk,
  output        stream_reset_n,

  input         pclk,
  input         presetn,
  input  [11:0] s_apb_paddr,
  input         s_apb_psel,
  input         s_apb_penable,
  input         s_apb_pwrite,
  input  [31:0] s_apb_pwdata,
  output [31:0] s_apb_prdata,
  output        s_apb_pready,
  output        s_apb_pslverr,

  input         ref_clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [9:0]  scan_in,
  output [9:0]  scan_out
);

  // clocks
  wire       clk_core;
  wire       clk_apb;
  wire       pll_en;
  wire       pll_bypass;
  wire [3:0] pll_div;
  wire       pll_lock;

  demod_pll u_pll (
    .REF    (ref_clk),
    .EN     (pll_en),
    .BYPASS (pll_bypass),
    .DIV    (pll_div),
    .CLKOUT (clk_core),
    .LOCK   (pll_lock)
  );

  clock_mux u_apb_clock_mux (
    .select  (test_mode),
    .clk_in0 (pclk),
    .clk_in1 (clk_core),
    .clk_out (clk_apb)
  );

  clock_out u_sample_clock_out (
    .clk_in  (clk_core),
    .clk_out (sample_clk)
  );

  clock_out u_stream_clock_out (
    .clk_in  (clk_core),
    .clk_out (stream_clk)
  );

  // resets
  wire core_rst_n;
  wire ref_rst_n;
  wire apb_rst_n;
  wire core_released;
  wire ref_released;
  wire ref_core_run;
  wire core_hold;

  rst_ctrl u_rst_ctrl (
    .clk_core       (clk_core),
    .clk_ref        (ref_clk),
    .clk_apb        (clk_apb),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .pll_lock       (pll_lock),
    .core_hold      (core_hold),
    .core_rst_n     (core_rst_n),
    .ref_rst_n      (ref_rst_n),
    .apb_rst_n      (apb_rst_n),
    .core_released  (core_released),
    .ref_released   (ref_released),
    .ref_core_run   (ref_core_run),
    .stream_reset_n (stream_reset_n)
  );

  // register file and handshakes
  wire        config_req;
  wire [6:0]  config_addr;
  wire [25:0] config_data;
  wire        config_ack;
  wire        access_req;
  wire        access_write;
  wire [4:0]  access_addr;
  wire [9:0]  access_index;
  wire [31:0] access_wdata;
  wire        access_ack;
  wire        access_done;
  wire [31:0] access_rdata;
  wire        pll_req;
  wire        pll_write;
  wire [5:0]  pll_wdata;
  wire        pll_ack;
  wire [5:0]  pll_rdata;
  wire        sweep_busy;

  apb_regs u_apb_regs (
    .clk           (clk_apb),
    .rst_n         (apb_rst_n),
    .paddr         (s_apb_paddr),
    .psel          (s_apb_psel),
    .penable       (s_apb_penable),
    .pwrite        (s_apb_pwrite),
    .pwdata        (s_apb_pwdata),
    .prdata        (s_apb_prdata),
    .pready        (s_apb_pready),
    .pslverr       (s_apb_pslverr),
    .pll_lock      (pll_lock),
    .core_released (core_released),
    .ref_released  (ref_released),
    .sweep_busy    (sweep_busy),
    .core_hold     (core_hold),
    .config_req    (config_req),
    .config_addr   (config_addr),
    .config_data   (config_data),
    .config_ack    (config_ack),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .pll_req       (pll_req),
    .pll_write     (pll_write),
    .pll_wdata     (pll_wdata),
    .pll_ack       (pll_ack),
    .pll_rdata     (pll_rdata)
  );

  pll_ctrl u_pll_ctrl (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .test_mode  (test_mode),
    .core_run   (ref_core_run),
    .pll_req    (pll_req),
    .pll_write  (pll_write),
    .pll_wdata  (pll_wdata),
    .pll_ack    (pll_ack),
    .pll_rdata  (pll_rdata),
    .pll_en     (pll_en),
    .pll_bypass (pll_bypass),
    .pll_div    (pll_div)
  );

  // core registers
  wire [15:0] fc_value;
  wire        fc_valid;
  wire [15:0] tag_drops;
  wire [15:0] pkt_drops;
  wire [15:0] pkt_count;
  wire [15:0] lookup_misses;
  wire        tbl_valid;
  wire        tbl_write;
  wire [9:0]  tbl_index;
  wire [31:0] tbl_wdata;
  wire        tbl_ready;
  wire [31:0] tbl_rdata;
  wire        cfg_valid;
  wire [1:0]  cfg_part;
  wire [2:0]  cfg_slot;
  wire [7:0]  cfg_addr;
  wire [15:0] cfg_data;
  wire        cfg_ready;
  wire        track_en;
  wire [3:0]  track_shift;

  core_regs u_core_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .config_req    (config_req),
    .config_addr   (config_addr),
    .config_data   (config_data),
    .config_ack    (config_ack),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .fc            (fc_value),
    .tag_drops     (tag_drops),
    .pkt_drops     (pkt_drops),
    .pkt_count     (pkt_count),
    .lookup_misses (lookup_misses),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ready     (tbl_ready),
    .tbl_rdata     (tbl_rdata),
    .cfg_valid     (cfg_valid),
    .cfg_part      (cfg_part),
    .cfg_slot      (cfg_slot),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ready     (cfg_ready),
    .track_en      (track_en),
    .track_shift   (track_shift)
  );

  // sample input and router
  wire       sample_valid;
  wire [1:0] sample_part;
  wire [2:0] sample_slot;
  wire [7:0] sample_i;
  wire [7:0] sample_q;
  wire       sample_ready;
  wire       bus_valid;
  wire [1:0] bus_part;
  wire [2:0] bus_slot;
  wire [7:0] bus_i;
  wire [7:0] bus_q;
  wire [3:0] smp_credit;

  smp_in u_smp_in (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_tag      (smp_tag),
    .smp_ready    (smp_ready),
    .sample_valid (sample_valid),
    .sample_part  (sample_part),
    .sample_slot  (sample_slot),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_ready (sample_ready),
    .tag_drops    (tag_drops)
  );

  smp_router u_smp_router (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample_part  (sample_part),
    .sample_slot  (sample_slot),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_ready (sample_ready),
    .bus_valid    (bus_valid),
    .bus_part     (bus_part),
    .bus_slot     (bus_slot),
    .bus_i        (bus_i),
    .bus_q        (bus_q),
    .smp_credit   (smp_credit)
  );

  // partitions
  wire [3:0]  up_valid;
  wire [7:0]  up_type;
  wire [11:0] up_slot;
  wire [63:0] up_data;
  wire [3:0]  up_last;
  wire [3:0]  up_credit;
  wire        dn_valid;
  wire [1:0]  dn_type;
  wire [1:0]  dn_part;
  wire [2:0]  dn_slot;
  wire [15:0] dn_data;

  demod_part u_part0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .part_id    (2'd0),
    .smp_valid  (bus_valid),
    .smp_part   (bus_part),
    .smp_slot   (bus_slot),
    .smp_i      (bus_i),
    .smp_q      (bus_q),
    .smp_credit (smp_credit[0]),
    .fc_valid   (fc_valid),
    .fc_value   (fc_value),
    .up_valid   (up_valid[0]),
    .up_type    (up_type[1:0]),
    .up_slot    (up_slot[2:0]),
    .up_data    (up_data[15:0]),
    .up_last    (up_last[0]),
    .up_credit  (up_credit[0]),
    .dn_valid   (dn_valid),
    .dn_type    (dn_type),
    .dn_part    (dn_part),
    .dn_slot    (dn_slot),
    .dn_data    (dn_data)
  );

  demod_part u_part1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .part_id    (2'd1),
    .smp_valid  (bus_valid),
    .smp_part   (bus_part),
    .smp_slot   (bus_slot),
    .smp_i      (bus_i),
    .smp_q      (bus_q),
    .smp_credit (smp_credit[1]),
    .fc_valid   (fc_valid),
    .fc_value   (fc_value),
    .up_valid   (up_valid[1]),
    .up_type    (up_type[3:2]),
    .up_slot    (up_slot[5:3]),
    .up_data    (up_data[31:16]),
    .up_last    (up_last[1]),
    .up_credit  (up_credit[1]),
    .dn_valid   (dn_valid),
    .dn_type    (dn_type),
    .dn_part    (dn_part),
    .dn_slot    (dn_slot),
    .dn_data    (dn_data)
  );

  demod_part u_part2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .part_id    (2'd2),
    .smp_valid  (bus_valid),
    .smp_part   (bus_part),
    .smp_slot   (bus_slot),
    .smp_i      (bus_i),
    .smp_q      (bus_q),
    .smp_credit (smp_credit[2]),
    .fc_valid   (fc_valid),
    .fc_value   (fc_value),
    .up_valid   (up_valid[2]),
    .up_type    (up_type[5:4]),
    .up_slot    (up_slot[8:6]),
    .up_data    (up_data[47:32]),
    .up_last    (up_last[2]),
    .up_credit  (up_credit[2]),
    .dn_valid   (dn_valid),
    .dn_type    (dn_type),
    .dn_part    (dn_part),
    .dn_slot    (dn_slot),
    .dn_data    (dn_data)
  );

  demod_part u_part3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .part_id    (2'd3),
    .smp_valid  (bus_valid),
    .smp_part   (bus_part),
    .smp_slot   (bus_slot),
    .smp_i      (bus_i),
    .smp_q      (bus_q),
    .smp_credit (smp_credit[3]),
    .fc_valid   (fc_valid),
    .fc_value   (fc_value),
    .up_valid   (up_valid[3]),
    .up_type    (up_type[7:6]),
    .up_slot    (up_slot[11:9]),
    .up_data    (up_data[63:48]),
    .up_last    (up_last[3]),
    .up_credit  (up_credit[3]),
    .dn_valid   (dn_valid),
    .dn_type    (dn_type),
    .dn_part    (dn_part),
    .dn_slot    (dn_slot),
    .dn_data    (dn_data)
  );

  // up bus input registers
  wire [3:0]  beat_valid;
  wire [7:0]  beat_type;
  wire [11:0] beat_slot;
  wire [63:0] beat_data;
  wire [3:0]  beat_last;

  up_bus_in u_up_bus_in0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .up_valid   (up_valid[0]),
    .up_type    (up_type[1:0]),
    .up_slot    (up_slot[2:0]),
    .up_data    (up_data[15:0]),
    .up_last    (up_last[0]),
    .beat_valid (beat_valid[0]),
    .beat_type  (beat_type[1:0]),
    .beat_slot  (beat_slot[2:0]),
    .beat_data  (beat_data[15:0]),
    .beat_last  (beat_last[0])
  );

  up_bus_in u_up_bus_in1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .up_valid   (up_valid[1]),
    .up_type    (up_type[3:2]),
    .up_slot    (up_slot[5:3]),
    .up_data    (up_data[31:16]),
    .up_last    (up_last[1]),
    .beat_valid (beat_valid[1]),
    .beat_type  (beat_type[3:2]),
    .beat_slot  (beat_slot[5:3]),
    .beat_data  (beat_data[31:16]),
    .beat_last  (beat_last[1])
  );

  up_bus_in u_up_bus_in2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .up_valid   (up_valid[2]),
    .up_type    (up_type[5:4]),
    .up_slot    (up_slot[8:6]),
    .up_data    (up_data[47:32]),
    .up_last    (up_last[2]),
    .beat_valid (beat_valid[2]),
    .beat_type  (beat_type[5:4]),
    .beat_slot  (beat_slot[8:6]),
    .beat_data  (beat_data[47:32]),
    .beat_last  (beat_last[2])
  );

  up_bus_in u_up_bus_in3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .up_valid   (up_valid[3]),
    .up_type    (up_type[7:6]),
    .up_slot    (up_slot[11:9]),
    .up_data    (up_data[63:48]),
    .up_last    (up_last[3]),
    .beat_valid (beat_valid[3]),
    .beat_type  (beat_type[7:6]),
    .beat_slot  (beat_slot[11:9]),
    .beat_data  (beat_data[63:48]),
    .beat_last  (beat_last[3])
  );

  // drift tracker
  drift_tracker u_drift_tracker (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_type   (beat_type),
    .beat_data   (beat_data),
    .track_en    (track_en),
    .track_shift (track_shift),
    .fc_valid    (fc_valid),
    .fc_value    (fc_value)
  );

  // access-address lookup and down bus
  wire       resp_valid;
  wire [1:0] resp_part;
  wire [2:0] resp_slot;
  wire       resp_hit;
  wire [9:0] resp_index;

  aa_lookup u_aa_lookup (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_type     (beat_type),
    .beat_slot     (beat_slot),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ready     (tbl_ready),
    .tbl_rdata     (tbl_rdata),
    .resp_valid    (resp_valid),
    .resp_part     (resp_part),
    .resp_slot     (resp_slot),
    .resp_hit      (resp_hit),
    .resp_index    (resp_index),
    .sweep_busy    (sweep_busy),
    .lookup_misses (lookup_misses)
  );

  down_bus u_down_bus (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .resp_valid (resp_valid),
    .resp_part  (resp_part),
    .resp_slot  (resp_slot),
    .resp_hit   (resp_hit),
    .resp_index (resp_index),
    .cfg_valid  (cfg_valid),
    .cfg_part   (cfg_part),
    .cfg_slot   (cfg_slot),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .dn_valid   (dn_valid),
    .dn_type    (dn_type),
    .dn_part    (dn_part),
    .dn_slot    (dn_slot),
    .dn_data    (dn_data)
  );

  // packet buffer and stream
  pkt_buffer u_pkt_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_type     (beat_type),
    .beat_slot     (beat_slot),
    .beat_data     (beat_data),
    .up_credit     (up_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pkt_drops     (pkt_drops),
    .pkt_count     (pkt_count)
  );

  // the top's own chains are stitched by the scan flow
  assign scan_out[9:8] = 2'b00;

endmodule
