module clock_out (
  input  clk_in,
  output clk_out
);

  sg13g2_buf_8 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
