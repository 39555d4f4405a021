module derotator (
  input             clk,
  input             rst_n,
  input      [2:0]  phase,

  input             sample_start,
  input      [2:0]  sample_slot,
  input      [7:0]  sample_i,
  input      [7:0]  sample_q,

  input      [15:0] fc,
  input             fslot_we,
  input      [2:0]  fslot_slot,
  input      [15:0] fslot_value,

  output reg        rot_valid,
  output reg [2:0]  rot_slot,
  output     [15:0] rot_phase,
  output reg [15:0] rot_offset
);

  localparam SLOTS = 6;

  // own correction of each slot
  reg [16*SLOTS-1:0] fslot_all;

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_fslot
      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          fslot_all[16 * s +: 16] <= 16'd0;
        else if (fslot_we && fslot_slot == s)
          fslot_all[16 * s +: 16] <= fslot_value;
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rot_slot <= 3'd0;
    end else if (phase == 3'd0) begin
      rot_valid <= sample_start;
      rot_slot <= sample_slot;
    end

  // correction taken in phase 1
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rot_offset <= 16'd0;
    else if (phase == 3'd1)
      rot_offset <= fslot_all[16 * rot_slot +: 16] + fc;

  // one vectoring step; y = 0 is left alone so that an axis sample keeps its exact angle
  function [43:0] rotate;
    input [13:0] x;
    input [13:0] y;
    input [15:0] z;
    input [13:0] x_shifted;
    input [13:0] y_shifted;
    input [15:0] angle;
    begin
      if (y == 14'd0)
        rotate = {x, y, z};
      else if (!y[13])
        rotate = {x + y_shifted, y - x_shifted, z + angle};
      else
        rotate = {x - y_shifted, y + x_shifted, z - angle};
    end
  endfunction

  // phase 0: half-plane fold and steps 0 and 1, with 4 fraction bits
  wire        left = sample_i[7];
  wire [8:0]  fold_x = left ? -{sample_i[7], sample_i} : {sample_i[7], sample_i};
  wire [8:0]  fold_y = left ? -{sample_q[7], sample_q} : {sample_q[7], sample_q};
  wire [13:0] start_x = {fold_x[8], fold_x, 4'b0000};
  wire [13:0] start_y = {fold_y[8], fold_y, 4'b0000};
  wire [15:0] start_z = left ? 16'h8000 : 16'h0000;

  wire [43:0] step0 = rotate(start_x, start_y, start_z, start_x, start_y, 16'd8192);
  wire [43:0] step1 = rotate(step0[43:30], step0[29:16], step0[15:0], $signed(step0[43:30]) >>> 1,
                             $signed(step0[29:16]) >>> 1, 16'd4836);

  // phases 1 to 3: steps 2 and 3, 4 and 5, 6 and 7 on the same two stages
  reg  [13:0] x;
  reg  [13:0] y;
  reg  [15:0] z;

  // stage selects are registered so that the phase decode stays off the step chain
  reg         middle;
  reg         late;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      middle <= 1'b0;
      late <= 1'b0;
    end else begin
      middle <= (phase == 3'd1);
      late <= (phase == 3'd2);
    end

  wire [13:0] x_shift2 = late ? $signed(x) >>> 6 : middle ? $signed(x) >>> 4 : $signed(x) >>> 2;
  wire [13:0] y_shift2 = late ? $signed(y) >>> 6 : middle ? $signed(y) >>> 4 : $signed(y) >>> 2;
  wire [15:0] angle2 = late ? 16'd163 : middle ? 16'd651 : 16'd2555;
  wire [43:0] step2 = rotate(x, y, z, x_shift2, y_shift2, angle2);

  wire [13:0] x_shift3 = late ? $signed(step2[43:30]) >>> 7 : middle ? $signed(step2[43:30]) >>> 5 :
                         $signed(step2[43:30]) >>> 3;
  wire [13:0] y_shift3 = late ? $signed(step2[29:16]) >>> 7 : middle ? $signed(step2[29:16]) >>> 5 :
                         $signed(step2[29:16]) >>> 3;
  wire [15:0] angle3 = late ? 16'd81 : middle ? 16'd326 : 16'd1297;
  wire [43:0] step3 = rotate(step2[43:30], step2[29:16], step2[15:0], x_shift3, y_shift3, angle3);

  always @(posedge clk)
    if (phase == 3'd0 && sample_start)
      {x, y, z} <= step1;
    else if ((phase == 3'd1 || phase == 3'd2 || phase == 3'd3) && rot_valid)
      {x, y, z} <= step3;

  // z holds the phase of the sample through phase 4
  assign rot_phase = z;

endmodule
