module rst_ctrl (
  input  clk_core,
  input  clk_ref,
  input  clk_apb,
  input  rst_n,
  input  presetn,
  input  test_mode,
  input  pll_lock,
  input  core_hold,
  output core_rst_n,
  output ref_rst_n,
  output apb_rst_n,
  output core_released,
  output ref_released,
  output ref_core_run,
  output stream_reset_n
);

  // reference domain
  wire ref_sync_n;

  sync_2ff u_ref_reset_sync (
    .clk   (clk_ref),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (ref_sync_n)
  );

  reset_mux u_ref_reset_mux (
    .select    (test_mode),
    .reset_in0 (ref_sync_n),
    .reset_in1 (rst_n),
    .reset_out (ref_rst_n)
  );

  assign ref_released = ref_sync_n;

  // lock and hold into the reference domain
  wire lock_ref;
  wire hold_ref;

  sync_2ff u_lock_sync (
    .clk   (clk_ref),
    .rst_n (ref_rst_n),
    .d     (pll_lock),
    .q     (lock_ref)
  );

  // the hold resets to 1 so that the core stays in reset until the register value has arrived
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_hold_sync (
    .clk   (clk_ref),
    .rst_n (ref_rst_n),
    .d     (core_hold),
    .q     (hold_ref)
  );

  reg core_run;

  always @(posedge clk_ref or negedge ref_rst_n) begin
    if (!ref_rst_n)
      core_run <= 1'b0;
    else
      core_run <= lock_ref & ~hold_ref;
  end

  assign ref_core_run = core_run;

  // core domain
  // the causes are combined in the reference domain, because clk_core may stop while the pll is out of lock
  wire core_cause_n;
  wire core_clear_n;
  wire core_sync_n;

  assign core_cause_n = rst_n & core_run;

  reset_mux u_core_clear_mux (
    .select    (test_mode),
    .reset_in0 (core_cause_n),
    .reset_in1 (rst_n),
    .reset_out (core_clear_n)
  );

  sync_2ff u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (core_clear_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  reset_mux u_core_reset_mux (
    .select    (test_mode),
    .reset_in0 (core_sync_n),
    .reset_in1 (rst_n),
    .reset_out (core_rst_n)
  );

  assign core_released = core_sync_n;

  // stream port reset
  sync_2ff u_stream_reset_sync (
    .clk   (clk_core),
    .rst_n (core_clear_n),
    .d     (1'b1),
    .q     (stream_reset_n)
  );

  // apb domain
  wire apb_sync_n;

  sync_2ff u_apb_reset_sync (
    .clk   (clk_apb),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (apb_sync_n)
  );

  reset_mux u_apb_reset_mux (
    .select    (test_mode),
    .reset_in0 (apb_sync_n),
    .reset_in1 (presetn),
    .reset_out (apb_rst_n)
  );

endmodule
