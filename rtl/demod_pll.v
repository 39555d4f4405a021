// black box of the analog PLL; the abstract and timing views are in views/pll
module demod_pll (
  input        REF,
  input        EN,
  input        BYPASS,
  input  [3:0] DIV,
  output       CLKOUT,
  output       LOCK
);
endmodule
