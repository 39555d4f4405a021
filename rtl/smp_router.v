module smp_router (
  input             clk,
  input             rst_n,
  input             sample_valid,
  input      [1:0]  sample_part,
  input      [2:0]  sample_slot,
  input      [7:0]  sample_i,
  input      [7:0]  sample_q,
  output            sample_ready,
  output reg        bus_valid,
  output reg [1:0]  bus_part,
  output reg [2:0]  bus_slot,
  output reg [7:0]  bus_i,
  output reg [7:0]  bus_q,
  input      [3:0]  smp_credit
);

  reg [3:0] credit_returned;
  reg [3:0] credit [0:3];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      credit_returned <= 4'd0;
    else
      credit_returned <= smp_credit;

  assign sample_ready = credit[sample_part] != 4'd0;

  wire send = sample_valid & sample_ready;

  // credit per partition
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_credit
      wire spent = send && sample_part == p;

      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          credit[p] <= 4'd8;
        else if (spent != credit_returned[p])
          credit[p] <= spent ? credit[p] - 4'd1 : credit[p] + 4'd1;

      always @(posedge clk)
        if (credit_returned[p] && !spent)
          assert (credit[p] != 4'd8) else $error("smp_router: partition %0d returned more credits than it was given", p);
    end
  endgenerate

  // shared sample bus
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      bus_valid <= 1'b0;
    else
      bus_valid <= send;

  always @(posedge clk) begin
    bus_part <= sample_part;
    bus_slot <= sample_slot;
    bus_i <= sample_i;
    bus_q <= sample_q;
  end

endmodule
