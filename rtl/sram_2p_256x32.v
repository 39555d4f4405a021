module sram_2p_256x32 (
  input             clk,
  input             a_ce,
  input             a_we,
  input      [7:0]  a_addr,
  input      [31:0] a_wdata,
  input      [31:0] a_wmask,
  input             b_ce,
  input      [7:0]  b_addr,
  output reg [31:0] b_rdata
);

  wire [31:0] macro_rdata;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_ce),
    .A_WEN       (a_ce & a_we),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (a_wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_ce),
    .B_WEN       (1'b0),
    .B_REN       (b_ce),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // the macro output is too late for logic, so it is registered here first
  always @(posedge clk)
    b_rdata <= macro_rdata;

  // a read of the address being written returns undefined data in the macro
  always @(posedge clk)
    if (a_ce && a_we && b_ce)
      assert (a_addr != b_addr) else $error("sram_2p_256x32: read and write of address %h in one cycle", a_addr);

endmodule
