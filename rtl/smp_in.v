module smp_in (
  input             clk,
  input             rst_n,
  input             smp_valid,
  input      [7:0]  smp_i,
  input      [7:0]  smp_q,
  input      [4:0]  smp_tag,
  output reg        smp_ready,
  output            sample_valid,
  output     [1:0]  sample_part,
  output     [2:0]  sample_slot,
  output     [7:0]  sample_i,
  output     [7:0]  sample_q,
  input             sample_ready,
  output reg [15:0] tag_drops
);

  // pin registers
  reg        capture_valid;
  reg        capture_open;
  reg [20:0] capture;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_open <= 1'b0;
    end else begin
      capture_valid <= smp_valid;
      capture_open <= smp_ready;
    end

  always @(posedge clk)
    capture <= {smp_tag, smp_i, smp_q};

  // tag check
  wire accepted = capture_valid & capture_open;
  wire tag_bad = capture[20] & capture[19];
  wire incoming = accepted & ~tag_bad;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      tag_drops <= 16'd0;
    else if (accepted && tag_bad && tag_drops != 16'hffff)
      tag_drops <= tag_drops + 16'd1;

  // skid buffer, with the pin register passed straight through when it is empty
  reg [1:0]  count;
  reg [20:0] entry0;
  reg [20:0] entry1;

  wire        held = count != 2'd0;
  wire [20:0] head = held ? entry0 : capture;
  wire        pop = sample_valid & sample_ready;

  assign sample_valid = held | incoming;
  assign sample_part = head[17:16];
  assign sample_slot = head[20:18];
  assign sample_i = head[15:8];
  assign sample_q = head[7:0];

  wire [1:0] count_next = count + {1'b0, incoming} - {1'b0, pop};

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= 2'd0;
    else
      count <= count_next;

  always @(posedge clk) begin
    if (pop)
      entry0 <= count[1] ? entry1 : capture;
    else if (!held)
      entry0 <= capture;
    if (pop || count == 2'd1)
      entry1 <= capture;
  end

  // ready counts the sample in the pin register and one more that may arrive before ready falls
  wire [2:0] committed = {1'b0, count_next} + {2'b0, smp_ready};

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      smp_ready <= 1'b0;
    else
      smp_ready <= committed <= 3'd1;

  always @(posedge clk)
    if (count == 2'd2 && !pop)
      assert (!incoming) else $error("smp_in: skid buffer overflow");

endmodule
