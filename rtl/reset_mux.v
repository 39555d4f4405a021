module reset_mux (
  input  select,
  input  reset_in0,
  input  reset_in1,
  output reset_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (reset_in0),
    .A1 (reset_in1),
    .S  (select),
    .X  (reset_out)
  );

endmodule
