`timescale 1ns/1ps

module demod_pll (
  input        REF,
  input        EN,
  input        BYPASS,
  input  [3:0] DIV,
  output       CLKOUT,
  output       LOCK
);

  localparam LOCK_CYCLES = 20;

  reg      locked;
  reg      clk_multiplied;
  reg [3:0] div_seen;
  integer  lock_count;
  integer  k;
  realtime ref_last;
  realtime ref_period;
  realtime half_period;

  initial begin
    locked = 1'b0;
    clk_multiplied = 1'b0;
    div_seen = 4'd0;
    lock_count = 0;
    ref_last = 0.0;
    ref_period = 0.0;
  end

  // lock timer, restarted by EN rising, a DIV change or an unlock request
  always @(posedge REF) begin
    if (ref_last > 0.0)
      ref_period = $realtime - ref_last;
    ref_last = $realtime;

    if (EN !== 1'b1 || DIV !== div_seen || DIV == 4'd0 || pll_test_pkg::unlock_request) begin
      lock_count = 0;
      locked = 1'b0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count = lock_count + 1;
      locked = lock_count == LOCK_CYCLES;
    end
    div_seen = DIV;

    // DIV cycles from this edge, the last low phase ends at the next REF edge
    if (locked && ref_period > 0.0) begin
      half_period = ref_period / (2.0 * div_seen);
      for (k = 0; k < div_seen; k = k + 1) begin
        clk_multiplied = 1'b1;
        #(half_period);
        clk_multiplied = 1'b0;
        if (k < div_seen - 1)
          #(half_period);
      end
    end
  end

  assign CLKOUT = (BYPASS === 1'b1) ? REF : clk_multiplied;
  assign LOCK = locked;

endmodule
