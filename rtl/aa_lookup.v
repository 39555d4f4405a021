module aa_lookup (
  input             clk,
  input             rst_n,
  input      [3:0]  beat_valid,
  input      [7:0]  beat_type,
  input      [11:0] beat_slot,
  input      [63:0] beat_data,
  input      [3:0]  beat_last,
  input             tbl_valid,
  input             tbl_write,
  input      [9:0]  tbl_index,
  input      [31:0] tbl_wdata,
  output            tbl_ready,
  output     [31:0] tbl_rdata,
  output            resp_valid,
  output     [1:0]  resp_part,
  output     [2:0]  resp_slot,
  output            resp_hit,
  output     [9:0]  resp_index,
  output reg        sweep_busy,
  output reg [15:0] lookup_misses
);

  // requests per partition
  reg  [15:0] address_high [0:3];
  reg  [15:0] address_low [0:3];
  reg  [2:0]  waiting_slot [0:3];
  reg  [3:0]  waiting;
  wire [3:0]  arrived;
  wire [3:0]  grant;
  wire [3:0]  request = waiting | arrived;
  wire [31:0] request_address [0:3];
  wire [2:0]  request_slot [0:3];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_request
      wire lookup_beat = beat_valid[p] && beat_type[2*p+1 -: 2] == 2'd1;

      assign arrived[p] = lookup_beat & beat_last[p];
      assign request_address[p] = {address_high[p], waiting[p] ? address_low[p] : beat_data[16*p+15 -: 16]};
      assign request_slot[p] = waiting[p] ? waiting_slot[p] : beat_slot[3*p+2 -: 3];

      always @(posedge clk) begin
        if (lookup_beat && !beat_last[p])
          address_high[p] <= beat_data[16*p+15 -: 16];
        if (arrived[p]) begin
          address_low[p] <= beat_data[16*p+15 -: 16];
          waiting_slot[p] <= beat_slot[3*p+2 -: 3];
        end
      end

      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          waiting[p] <= 1'b0;
        else
          waiting[p] <= request[p] & ~grant[p];

      always @(posedge clk)
        if (waiting[p])
          assert (!arrived[p]) else $error("aa_lookup: second request from partition %0d while one waits", p);
    end
  endgenerate

  // round robin from the partition after the last one served
  reg [1:0] last_served;
  reg [1:0] chosen;
  reg [1:0] candidate;
  reg       found;
  integer   k;

  always @* begin
    found = 1'b0;
    chosen = last_served;
    for (k = 4; k >= 1; k = k - 1) begin
      candidate = last_served + k[1:0];
      if (request[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  wire lookup_go = found & ~sweep_busy;

  assign grant = lookup_go ? 4'b0001 << chosen : 4'b0000;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      last_served <= 2'd3;
    else if (lookup_go)
      last_served <= chosen;

  wire [31:0] address = request_address[chosen];
  wire [7:0]  bucket = address[7:0] ^ address[15:8] ^ address[23:16] ^ address[31:24];

  // table access, held until tbl_ready, in a cycle without a lookup
  reg table_busy;

  wire table_go = tbl_valid & ~table_busy & ~sweep_busy & ~found;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      table_busy <= 1'b0;
    else if (table_go)
      table_busy <= 1'b1;
    else if (tbl_ready)
      table_busy <= 1'b0;

  // sweep clears every bucket after reset
  reg [7:0] sweep_row;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hff)
        sweep_busy <= 1'b0;
    end

  // ways 0 and 1 in u_aa0, ways 2 and 3 in u_aa1, one bucket a row
  wire        bank0_ce = sweep_busy | lookup_go | (table_go & ~tbl_index[1]);
  wire        bank1_ce = sweep_busy | lookup_go | (table_go & tbl_index[1]);
  wire        bank_we = sweep_busy | (table_go & tbl_write);
  wire [7:0]  bank_addr = sweep_busy ? sweep_row : lookup_go ? bucket : tbl_index[9:2];
  wire [63:0] bank_wdata = sweep_busy ? 64'd0 : {tbl_wdata, tbl_wdata};
  wire [63:0] bank_wmask = sweep_busy ? {64{1'b1}} : tbl_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  wire [63:0] bank0_rdata;
  wire [63:0] bank1_rdata;

  sram_1p_256x64 u_aa0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank0_rdata)
  );

  sram_1p_256x64 u_aa1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .rdata (bank1_rdata)
  );

  // request follows the read to the registered data
  reg        read_lookup;
  reg        read_table;
  reg [1:0]  read_part;
  reg [2:0]  read_slot;
  reg [31:0] read_address;
  reg [7:0]  read_bucket;
  reg [1:0]  read_way;
  reg        compare_lookup;
  reg        compare_table;
  reg [1:0]  compare_part;
  reg [2:0]  compare_slot;
  reg [31:0] compare_address;
  reg [7:0]  compare_bucket;
  reg [1:0]  compare_way;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_table <= 1'b0;
      compare_lookup <= 1'b0;
      compare_table <= 1'b0;
    end else begin
      read_lookup <= lookup_go;
      read_table <= table_go;
      compare_lookup <= read_lookup;
      compare_table <= read_table;
    end

  always @(posedge clk) begin
    read_part <= chosen;
    read_slot <= request_slot[chosen];
    read_address <= address;
    read_bucket <= bucket;
    read_way <= tbl_index[1:0];
    compare_part <= read_part;
    compare_slot <= read_slot;
    compare_address <= read_address;
    compare_bucket <= read_bucket;
    compare_way <= read_way;
  end

  // compare, lowest matching way first, never for address 0
  wire [31:0] way [0:3];

  assign way[0] = bank0_rdata[31:0];
  assign way[1] = bank0_rdata[63:32];
  assign way[2] = bank1_rdata[31:0];
  assign way[3] = bank1_rdata[63:32];

  wire       address_used = |compare_address;
  wire [3:0] match;

  assign match[0] = address_used && way[0] == compare_address;
  assign match[1] = address_used && way[1] == compare_address;
  assign match[2] = address_used && way[2] == compare_address;
  assign match[3] = address_used && way[3] == compare_address;

  wire [1:0] match_way = match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;

  assign resp_valid = compare_lookup;
  assign resp_part = compare_part;
  assign resp_slot = compare_slot;
  assign resp_hit = |match;
  assign resp_index = resp_hit ? {compare_bucket, match_way} : 10'd0;

  assign tbl_ready = compare_table;
  assign tbl_rdata = way[compare_way];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      lookup_misses <= 16'd0;
    else if (compare_lookup && !resp_hit && lookup_misses != 16'hffff)
      lookup_misses <= lookup_misses + 16'd1;

endmodule
