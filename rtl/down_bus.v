module down_bus (
  input             clk,
  input             rst_n,
  input             resp_valid,
  input      [1:0]  resp_part,
  input      [2:0]  resp_slot,
  input             resp_hit,
  input      [9:0]  resp_index,
  input             cfg_valid,
  input      [1:0]  cfg_part,
  input      [2:0]  cfg_slot,
  input      [7:0]  cfg_addr,
  input      [15:0] cfg_data,
  output            cfg_ready,
  output reg        dn_valid,
  output reg [1:0]  dn_type,
  output reg [1:0]  dn_part,
  output reg [2:0]  dn_slot,
  output reg [15:0] dn_data
);

  // a response takes the bus even between the address and data beats of a write
  reg  address_sent;
  wire config_beat = cfg_valid & ~resp_valid;

  assign cfg_ready = config_beat & address_sent;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      address_sent <= 1'b0;
      dn_valid <= 1'b0;
    end else begin
      if (config_beat)
        address_sent <= ~address_sent;
      dn_valid <= resp_valid | cfg_valid;
    end

  always @(posedge clk)
    if (resp_valid) begin
      dn_type <= 2'd0;
      dn_part <= resp_part;
      dn_slot <= resp_slot;
      dn_data <= {5'd0, resp_hit, resp_index};
    end else begin
      dn_type <= address_sent ? 2'd2 : 2'd1;
      dn_part <= cfg_part;
      dn_slot <= cfg_slot;
      dn_data <= address_sent ? cfg_data : {8'd0, cfg_addr};
    end

endmodule
