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
  // The two beats of a request come in consecutive cycles, so the high beat already settles the arbitration
  // of the next cycle, and only the hash of the low half is left for the cycle of the low beat.
  reg  [15:0] address_high [0:3];
  reg  [7:0]  high_hash [0:3];
  reg  [15:0] waiting_low [0:3];
  reg  [7:0]  waiting_bucket [0:3];
  reg  [2:0]  waiting_slot [0:3];
  reg  [3:0]  request;
  reg  [3:0]  arriving;
  reg  [3:0]  grant;
  reg  [1:0]  chosen;
  wire [3:0]  first_beat;
  wire [31:0] request_address [0:3];
  wire [7:0]  request_bucket [0:3];
  wire [2:0]  request_slot [0:3];
  wire        lookup_go;
  wire [3:0]  served = lookup_go ? grant : 4'b0000;
  wire [3:0]  request_next = (request & ~served) | first_beat;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_request
      wire [15:0] low = beat_data[16*p+15 -: 16];

      assign first_beat[p] = beat_valid[p] && beat_type[2*p+1 -: 2] == 2'd1 && !beat_last[p];
      assign request_address[p] = {address_high[p], arriving[p] ? low : waiting_low[p]};
      assign request_bucket[p] = arriving[p] ? high_hash[p] ^ low[7:0] ^ low[15:8] : waiting_bucket[p];
      assign request_slot[p] = arriving[p] ? beat_slot[3*p+2 -: 3] : waiting_slot[p];

      always @(posedge clk) begin
        if (first_beat[p]) begin
          address_high[p] <= low;
          high_hash[p] <= low[7:0] ^ low[15:8];
        end
        if (arriving[p]) begin
          waiting_low[p] <= low;
          waiting_bucket[p] <= request_bucket[p];
          waiting_slot[p] <= beat_slot[3*p+2 -: 3];
        end
      end

      always @(posedge clk)
        if (rst_n) begin
          if (arriving[p])
            assert (beat_valid[p] && beat_type[2*p+1 -: 2] == 2'd1 && beat_last[p]) else $error("aa_lookup: high beat from partition %0d without its low beat", p);
          if (request[p] && !served[p])
            assert (!first_beat[p]) else $error("aa_lookup: second request from partition %0d while one waits", p);
        end
    end
  endgenerate

  // round robin from the partition after the last one served, decided a cycle ahead
  reg [1:0] last_served;
  reg [1:0] next_chosen;
  reg [1:0] candidate;
  reg       next_found;
  integer   k;

  wire [1:0] last_next = lookup_go ? chosen : last_served;

  always @* begin
    next_found = 1'b0;
    next_chosen = last_next;
    for (k = 4; k >= 1; k = k - 1) begin
      candidate = last_next + k[1:0];
      if (request_next[candidate]) begin
        next_found = 1'b1;
        next_chosen = candidate;
      end
    end
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request <= 4'b0000;
      arriving <= 4'b0000;
      grant <= 4'b0000;
      chosen <= 2'd0;
      last_served <= 2'd3;
    end else begin
      request <= request_next;
      arriving <= first_beat;
      grant <= next_found ? 4'b0001 << next_chosen : 4'b0000;
      chosen <= next_chosen;
      last_served <= last_next;
    end

  wire found = |request;

  assign lookup_go = found & ~sweep_busy;

  wire [31:0] address = (grant[0] ? request_address[0] : 32'd0) | (grant[1] ? request_address[1] : 32'd0) |
                        (grant[2] ? request_address[2] : 32'd0) | (grant[3] ? request_address[3] : 32'd0);
  wire [7:0]  bucket = (grant[0] ? request_bucket[0] : 8'd0) | (grant[1] ? request_bucket[1] : 8'd0) |
                       (grant[2] ? request_bucket[2] : 8'd0) | (grant[3] ? request_bucket[3] : 8'd0);
  wire [2:0]  slot = (grant[0] ? request_slot[0] : 3'd0) | (grant[1] ? request_slot[1] : 3'd0) |
                     (grant[2] ? request_slot[2] : 3'd0) | (grant[3] ? request_slot[3] : 3'd0);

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
  wire [7:0]  idle_addr = sweep_busy ? sweep_row : tbl_index[9:2];
  wire [7:0]  bank_addr = lookup_go ? bucket : idle_addr;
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
  reg [31:0] compare_inverse;
  reg        compare_used;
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
    read_slot <= slot;
    read_address <= address;
    read_bucket <= bucket;
    read_way <= tbl_index[1:0];
    compare_part <= read_part;
    compare_slot <= read_slot;
    compare_address <= read_address;
    compare_inverse <= ~read_address;
    compare_used <= |read_address;
    compare_bucket <= read_bucket;
    compare_way <= read_way;
  end

  // compare, lowest matching way first, never for address 0
  wire [31:0] way [0:3];

  assign way[0] = bank0_rdata[31:0];
  assign way[1] = bank0_rdata[63:32];
  assign way[2] = bank1_rdata[31:0];
  assign way[3] = bank1_rdata[63:32];

  // Each bank has its own copy of the address beside its read registers. The copy for u_aa1 is held
  // inverted so that synthesis does not merge the two.
  wire [3:0] match;

  assign match[0] = compare_used && way[0] == compare_address;
  assign match[1] = compare_used && way[1] == compare_address;
  assign match[2] = compare_used && way[2] == ~compare_inverse;
  assign match[3] = compare_used && way[3] == ~compare_inverse;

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
