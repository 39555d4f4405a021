`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int BOUND = 4096;
  parameter real PERIOD = 40.0;

  // zeros to flush every chain, a walking one, zeros, then a random stream longer than twice the longest
  // chain searched for, and zeros until its last bit has left
  localparam int WALK = BOUND + 16;
  localparam int RANDOM_START = WALK + BOUND + 1;
  localparam int RANDOM_LENGTH = 2 * BOUND + 64;
  localparam int CYCLES = RANDOM_START + RANDOM_LENGTH + BOUND + 1;

  bit clock;
  bit reset_n = 1'b1;
  bit test_mode = 1'b1;
  bit scan_en;
  bit [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  bit stream [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  scan_dut dut (
    .clock     (clock),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    forever begin
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end
  end

  // patterns
  // xorshift32 with a seed of its own for each chain, so that two crossed chains never match
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e3779b9 ^ (32'(c + 1) * 32'h85ebca6b);
      for (int k = 0; k < CYCLES; k++) begin
        state = next_state(state);
        stream[c][k] = (k == WALK) || (k >= RANDOM_START && k < RANDOM_START + RANDOM_LENGTH && state[16]);
      end
    end
  end

  // shift
  // Each bit is driven a quarter period before the rising edge that takes it, and scan_out is strobed at
  // the same point, three quarters of a period after the edge before, once any lockup latch has passed it.
  int failures;
  int expected;
  int length;
  int mismatches;
  string verdict;

  initial begin
    scan_en = 1'b1;
    #(PERIOD / 4);
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++)
        seen[c][k] = scan_out[c];
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stream[c][k];
      #(PERIOD);
    end

    // length from the first arrival of the walking one, then every bit compared at that length
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = 0;
      for (int k = WALK + 1; k <= WALK + BOUND && length == 0; k++)
        if (seen[c][k])
          length = k - WALK;

      if (!$value$plusargs($sformatf("length%0d=%%d", c), expected))
        expected = -1;

      if (length == 0) begin
        verdict = $sformatf("no arrival within %0d cycles", BOUND);
      end else begin
        mismatches = 0;
        for (int k = length; k < CYCLES; k++)
          if (seen[c][k] != stream[c][k - length])
            mismatches++;
        if (mismatches != 0)
          verdict = $sformatf("%0d flops, %0d of %0d bits wrong", length, mismatches, CYCLES - length);
        else if (expected < 0)
          verdict = $sformatf("%0d flops, no length in the chain report", length);
        else if (length != expected)
          verdict = $sformatf("%0d flops against %0d in the chain report", length, expected);
        else
          verdict = "";
      end

      if (verdict == "") begin
        $display("chain %0d: %0d flops, as in the chain report, %0d bits compared: pass", c, length, CYCLES - length);
      end else begin
        $display("chain %0d: %s: FAIL", c, verdict);
        failures++;
      end
    end

    if (failures != 0) begin
      $display("scan shift: %0d of %0d chains fail", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule

// clock gates
// read_liberty leaves out the integrated clock gates, so their models are written here. A latch open
// while CLK is low holds the enable through the high phase.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
  input  GATE,
  input  CLK,
  output GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

endmodule
