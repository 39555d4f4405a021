module discriminator (
  input             clk,
  input             rst_n,
  input      [2:0]  phase,

  input             sample_start,
  input      [2:0]  sample_slot,

  input             rot_valid,
  input      [2:0]  rot_slot,
  input      [15:0] rot_phase,
  input      [15:0] rot_offset,

  output            fe_ctx_ce,
  output            fe_ctx_we,
  output     [5:0]  fe_ctx_addr,
  output     [63:0] fe_ctx_wdata,
  input      [63:0] ctx_rdata,

  output reg        soft_valid,
  output reg [2:0]  soft_slot,
  output reg [3:0]  soft_value,

  output reg        est_valid,
  output reg [2:0]  est_slot,
  output reg [15:0] est_value
);

  localparam SLOTS = 6;

  // word 0 of a slot: [15:0] phase of the last sample, [37:16] sum of d, [43:38] sample count
  reg        pending_valid;
  reg [2:0]  pending_slot;
  reg [43:0] pending;
  reg        write_now;

  // the new word is ready at the end of phase 4, so it is written in phase 4 of the next period
  assign fe_ctx_ce = sample_start | write_now;
  assign fe_ctx_we = write_now;
  assign fe_ctx_addr = {write_now ? pending_slot : sample_slot, 3'b000};
  assign fe_ctx_wdata = {20'd0, pending};

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_now <= 1'b0;
    else
      write_now <= (phase == 3'd3) & pending_valid;

  // a slot's word holds nothing until its first write after reset
  reg [SLOTS-1:0] slot_live;

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_live
      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          slot_live[s] <= 1'b0;
        else if (write_now && pending_slot == s)
          slot_live[s] <= 1'b1;
    end
  endgenerate

  // phase 2: context word arrives, or the unwritten word of the previous sample of the same slot
  wire        bypass = pending_valid & (pending_slot == rot_slot);
  wire [43:0] stored = bypass ? pending : slot_live[rot_slot] ? ctx_rdata[43:0] : 44'd0;

  reg [15:0] base;
  reg [21:0] total;
  reg [5:0]  count;

  always @(posedge clk)
    if (phase == 3'd2 && rot_valid) begin
      base <= stored[15:0] + rot_offset;
      total <= stored[37:16];
      count <= stored[43:38];
    end

  // phase 4: phase step, soft value, estimate sum
  wire [15:0] step = rot_phase - base;
  wire [16:0] rounded = {step[15], step} + 17'd512;
  wire [6:0]  quotient = rounded[16:10];
  wire [3:0]  clamped = ($signed(quotient) > 7) ? 4'd7 : ($signed(quotient) < -8) ? 4'b1000 : quotient[3:0];
  wire [21:0] total_next = total + {{6{step[15]}}, step};
  wire        last = (count == 6'd63);

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_valid <= 1'b0;
      soft_valid <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      if (phase == 3'd4) begin
        pending_valid <= rot_valid;
        soft_valid <= rot_valid;
      end
      est_valid <= (phase == 3'd4) & rot_valid & last;
    end

  always @(posedge clk)
    if (phase == 3'd4 && rot_valid) begin
      pending_slot <= rot_slot;
      pending <= {count + 6'd1, last ? 22'd0 : total_next, rot_phase};
      soft_slot <= rot_slot;
      soft_value <= clamped;
      est_slot <= rot_slot;
      est_value <= total_next[21:6];
    end

endmodule
