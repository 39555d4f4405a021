module clock_mux (
  input  select,
  input  clk_in0,
  input  clk_in1,
  output clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_in0),
    .A1 (clk_in1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
