`timescale 1ns/1ps

module reset_x_tb;

  parameter LEVEL = "top";
  parameter CHECK_CYCLES = 1000;

  integer failures;
  integer checks;
  integer cycle;
  integer data_unknown [0:3];

  initial $timeformat(-9, 1, " ns", 0);

  // clocks
  // pclk starts 3 ns late so that its edges never meet those of ref_clk and clk_core
  reg ref_clk = 1'b0;
  reg pclk = 1'b0;
  reg clk = 1'b0;

  always #12.5 ref_clk = ~ref_clk;

  initial begin
    #3.0;
    forever #10.0 pclk = ~pclk;
  end

  always #4.1665 clk = ~clk;

  // idle inputs
  // The resets start high and fall 1 ns later, because an asynchronous reset acts only on its edge in
  // simulation, and clk_core does not run before lock.
  reg        rst_n = 1'b1;
  reg        presetn = 1'b1;
  wire       test_mode = 1'b0;
  wire       scan_en = 1'b0;

  // the first three times each output is seen unknown are printed
  integer unknown_count [0:9];
  integer entry;

  initial
    for (entry = 0; entry < 10; entry = entry + 1)
      unknown_count[entry] = 0;

  task report_unknown;
    input integer index;
    input [8*24-1:0] name;
    begin
      failures = failures + 1;
      unknown_count[index] = unknown_count[index] + 1;
      if (unknown_count[index] <= 3)
        $display("%t: %0s is unknown", $realtime, name);
    end
  endtask

  generate
    if (LEVEL == "top") begin : level

      wire        smp_ready;
      wire        sample_clk;
      wire [31:0] m_axis_tdata;
      wire [3:0]  m_axis_tkeep;
      wire        m_axis_tlast;
      wire        m_axis_tvalid;
      wire        stream_clk;
      wire        stream_reset_n;
      wire [31:0] s_apb_prdata;
      wire        s_apb_pready;
      wire        s_apb_pslverr;
      wire [9:0]  scan_out;

      demod_top dut (
        .smp_valid      (1'b0),
        .smp_i          (8'd0),
        .smp_q          (8'd0),
        .smp_tag        (5'd0),
        .smp_ready      (smp_ready),
        .sample_clk     (sample_clk),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b1),
        .stream_clk     (stream_clk),
        .stream_reset_n (stream_reset_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .s_apb_paddr    (12'd0),
        .s_apb_psel     (1'b0),
        .s_apb_penable  (1'b0),
        .s_apb_pwrite   (1'b0),
        .s_apb_pwdata   (32'd0),
        .s_apb_prdata   (s_apb_prdata),
        .s_apb_pready   (s_apb_pready),
        .s_apb_pslverr  (s_apb_pslverr),
        .ref_clk        (ref_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (10'd0),
        .scan_out       (scan_out)
      );

      // control outputs
      task check;
        begin
          checks = checks + 1;
          if (^smp_ready === 1'bx) report_unknown(0, "smp_ready");
          if (^m_axis_tvalid === 1'bx) report_unknown(1, "m_axis_tvalid");
          if (^s_apb_pready === 1'bx) report_unknown(2, "s_apb_pready");
          if (^s_apb_pslverr === 1'bx) report_unknown(3, "s_apb_pslverr");
          if (^stream_reset_n === 1'bx) report_unknown(4, "stream_reset_n");
          if (^sample_clk === 1'bx) report_unknown(5, "sample_clk");
          if (^stream_clk === 1'bx) report_unknown(6, "stream_clk");
          if (^scan_out === 1'bx) report_unknown(7, "scan_out");

          // the stream's data, keep and last are qualified by tvalid, and prdata by pready
          if (m_axis_tvalid === 1'b1 && ^{m_axis_tdata, m_axis_tkeep, m_axis_tlast} === 1'bx)
            report_unknown(8, "m_axis_tdata/tkeep/tlast");
          if (s_apb_pready === 1'b1 && ^s_apb_prdata === 1'bx)
            report_unknown(9, "s_apb_prdata");
          if (^m_axis_tdata === 1'bx) data_unknown[0] = data_unknown[0] + 1;
          if (^m_axis_tkeep === 1'bx) data_unknown[1] = data_unknown[1] + 1;
          if (^m_axis_tlast === 1'bx) data_unknown[2] = data_unknown[2] + 1;
          if (^s_apb_prdata === 1'bx) data_unknown[3] = data_unknown[3] + 1;
        end
      endtask

      // reset sequence
      // Both resets are asserted with every clock running, presetn is released first, and the core leaves
      // reset on its own once the PLL model has locked.
      initial begin
        failures = 0;
        checks = 0;
        for (entry = 0; entry < 4; entry = entry + 1)
          data_unknown[entry] = 0;
        #1.0 rst_n = 1'b0;
        presetn = 1'b0;
        repeat (8) @(posedge ref_clk);
        #1.0 presetn = 1'b1;
        repeat (2) @(posedge ref_clk);
        #1.0 rst_n = 1'b1;
        $display("%t: rst_n and presetn released", $realtime);

        cycle = 0;
        while (stream_reset_n !== 1'b1 && cycle < 400) begin
          @(negedge ref_clk);
          #0.5 check;
          cycle = cycle + 1;
        end
        if (stream_reset_n !== 1'b1) begin
          $display("core domain still in reset after %0d ref_clk cycles", cycle);
          failures = failures + 1;
        end else
          $display("%t: core domain out of reset after %0d ref_clk cycles", $realtime, cycle);

        repeat (CHECK_CYCLES) begin
          @(negedge sample_clk);
          #0.5 check;
        end
      end

      always @(negedge pclk)
        if (rst_n && presetn)
          #0.5 check;

      initial begin
        wait (rst_n && presetn && stream_reset_n === 1'b1);
        repeat (CHECK_CYCLES + 2) @(posedge sample_clk);
        $display("%0d checks, unknown while unqualified: m_axis_tdata %0d, m_axis_tkeep %0d, m_axis_tlast %0d, s_apb_prdata %0d",
                 checks, data_unknown[0], data_unknown[1], data_unknown[2], data_unknown[3]);
        $display("m_axis_tvalid %b, smp_ready %b, s_apb_pready %b, s_apb_pslverr %b at the end",
                 m_axis_tvalid, smp_ready, s_apb_pready, s_apb_pslverr);
        finish;
      end

    end else begin : level

      wire        smp_credit;
      wire        up_valid;
      wire [1:0]  up_type;
      wire [2:0]  up_slot;
      wire [15:0] up_data;
      wire        up_last;
      wire [1:0]  scan_out;

      demod_part dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (2'd0),
        .scan_out   (scan_out),
        .part_id    (2'd1),
        .smp_valid  (1'b0),
        .smp_part   (2'd0),
        .smp_slot   (3'd0),
        .smp_i      (8'd0),
        .smp_q      (8'd0),
        .smp_credit (smp_credit),
        .fc_valid   (1'b0),
        .fc_value   (16'd0),
        .up_valid   (up_valid),
        .up_type    (up_type),
        .up_slot    (up_slot),
        .up_data    (up_data),
        .up_last    (up_last),
        .up_credit  (1'b0),
        .dn_valid   (1'b0),
        .dn_type    (2'd0),
        .dn_part    (2'd0),
        .dn_slot    (3'd0),
        .dn_data    (16'd0)
      );

      // control outputs
      task check;
        begin
          checks = checks + 1;
          if (^smp_credit === 1'bx) report_unknown(0, "smp_credit");
          if (^up_valid === 1'bx) report_unknown(1, "up_valid");
          if (^scan_out === 1'bx) report_unknown(2, "scan_out");
          if (up_valid === 1'b1 && ^{up_type, up_slot, up_data, up_last} === 1'bx)
            report_unknown(3, "up_type/slot/data/last");
          if (^up_type === 1'bx) data_unknown[0] = data_unknown[0] + 1;
          if (^up_slot === 1'bx) data_unknown[1] = data_unknown[1] + 1;
          if (^up_data === 1'bx) data_unknown[2] = data_unknown[2] + 1;
          if (^up_last === 1'bx) data_unknown[3] = data_unknown[3] + 1;
        end
      endtask

      initial begin
        failures = 0;
        checks = 0;
        for (entry = 0; entry < 4; entry = entry + 1)
          data_unknown[entry] = 0;
        #1.0 rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #1.0 rst_n = 1'b1;
        $display("%t: rst_n released", $realtime);
        repeat (CHECK_CYCLES) begin
          @(negedge clk);
          #0.5 check;
        end
        $display("%0d checks, unknown while unqualified: up_type %0d, up_slot %0d, up_data %0d, up_last %0d",
                 checks, data_unknown[0], data_unknown[1], data_unknown[2], data_unknown[3]);
        $display("smp_credit %b, up_valid %b at the end", smp_credit, up_valid);
        finish;
      end

    end
  endgenerate

  task finish;
    begin
      if (failures == 0) begin
        $display("PASS: no control output of %0s unknown after reset", LEVEL);
        $finish;
      end else
        $fatal(1, "FAIL: %0d unknown control outputs of %0s after reset", failures, LEVEL);
    end
  endtask

endmodule
