module clock_gate (
  input  enable,
  input  test_enable,
  input  clk_in,
  output clk_out
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk_in),
    .GCLK (clk_out)
  );

endmodule
