module sram_1p_256x64 (
  input              clk,
  input              ce,
  input              we,
  input      [7:0]   addr,
  input      [63:0]  wdata,
  input      [63:0]  wmask,
  output reg [63:0]  rdata
);

  wire [63:0] macro_rdata;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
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
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // the macro output is too late for logic, so it is registered here first
  always @(posedge clk)
    rdata <= macro_rdata;

endmodule
