module sram_1p_512x32 (
  input              clk,
  input              ce,
  input              we,
  input      [8:0]   addr,
  input      [31:0]  wdata,
  input      [31:0]  wmask,
  output reg [31:0]  rdata
);

  wire [31:0] macro_rdata;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ce),
    .A_WEN       (ce & we),
    .A_REN       (ce & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // the macro output is too late for logic, so it is registered here first
  always @(posedge clk)
    rdata <= macro_rdata;

endmodule
