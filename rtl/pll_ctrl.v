module pll_ctrl (
  input            clk,
  input            rst_n,
  input            test_mode,
  input            core_run,
  input            pll_req,
  input            pll_write,
  input      [5:0] pll_wdata,
  output reg       pll_ack,
  output     [5:0] pll_rdata,
  output           pll_en,
  output           pll_bypass,
  output     [3:0] pll_div
);

  // request from the apb domain
  wire req_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pll_req),
    .q     (req_sync)
  );

  // a request that was already high when the reset ended is ignored until it is withdrawn
  reg ignore;
  wire load;

  assign load = req_sync & ~pll_ack & ~ignore & (~pll_write | ~core_run);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignore <= 1'b1;
      pll_ack <= 1'b0;
    end else begin
      if (!req_sync)
        ignore <= 1'b0;
      if (load)
        pll_ack <= 1'b1;
      else if (!req_sync)
        pll_ack <= 1'b0;
    end
  end

  // pin registers
  // these take the reset on a clock edge only, so that the pll pins keep their setup and hold to REF
  reg       en_reg;
  reg       bypass_reg;
  reg [3:0] div_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      en_reg <= 1'b1;
      bypass_reg <= 1'b0;
      div_reg <= 4'd3;
    end else if (load && pll_write) begin
      en_reg <= pll_wdata[0];
      bypass_reg <= pll_wdata[1];
      div_reg <= pll_wdata[5:2];
    end
  end

  assign pll_rdata = {div_reg, bypass_reg, en_reg};

  // test mode values
  assign pll_en = en_reg | test_mode;
  assign pll_bypass = bypass_reg | test_mode;
  assign pll_div = test_mode ? 4'd3 : div_reg;

endmodule
