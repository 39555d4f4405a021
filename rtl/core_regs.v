module core_regs (
  input             clk,
  input             rst_n,

  input             config_req,
  input      [6:0]  config_addr,
  input      [25:0] config_data,
  output reg        config_ack,

  input             access_req,
  input             access_write,
  input      [4:0]  access_addr,
  input      [9:0]  access_index,
  input      [31:0] access_wdata,
  output reg        access_ack,
  output reg        access_done,
  output reg [31:0] access_rdata,

  input      [15:0] fc,
  input      [15:0] tag_drops,
  input      [15:0] pkt_drops,
  input      [15:0] pkt_count,
  input      [15:0] lookup_misses,

  output reg        tbl_valid,
  output            tbl_write,
  output     [9:0]  tbl_index,
  output     [31:0] tbl_wdata,
  input             tbl_ready,
  input      [31:0] tbl_rdata,

  output            cfg_valid,
  output     [1:0]  cfg_part,
  output     [2:0]  cfg_slot,
  output     [7:0]  cfg_addr,
  output     [15:0] cfg_data,
  input             cfg_ready,

  output reg        track_en,
  output reg [3:0]  track_shift
);

  localparam [6:0] ADDR_TRACK       = 7'h04;
  localparam [6:0] ADDR_THRESH_SOFT = 7'h0C;
  localparam [6:0] ADDR_THRESH_HARD = 7'h0D;
  localparam [4:0] ADDR_FC          = 5'h05;
  localparam [4:0] ADDR_TAG_DROPS   = 5'h06;
  localparam [4:0] ADDR_PKT_DROPS   = 5'h07;
  localparam [4:0] ADDR_PKT_COUNT   = 5'h08;
  localparam [4:0] ADDR_MISSES      = 5'h09;
  localparam [4:0] ADDR_AA_DATA     = 5'h11;

  // requests from the apb domain
  wire config_req_sync;
  wire access_req_sync;

  sync_2ff u_config_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_req),
    .q     (config_req_sync)
  );

  sync_2ff u_access_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (access_req_sync)
  );

  // configuration
  // a request that was already high when the reset ended is ignored until it is withdrawn
  reg        config_ignore;
  reg        config_busy;
  reg [6:0]  config_addr_q;
  reg [25:0] config_data_q;
  reg [2:0]  beat;

  wire config_take;
  wire config_is_chan;
  wire config_is_track;
  wire beat_last;
  wire beat_taken;

  assign config_take = config_req_sync & ~config_ack & ~config_ignore;
  assign config_is_chan = config_addr_q[6];
  assign config_is_track = config_addr_q == ADDR_TRACK;
  assign beat_last = config_is_chan | (beat == 3'd7);
  assign beat_taken = cfg_valid & cfg_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ignore <= 1'b1;
      config_ack <= 1'b0;
      config_busy <= 1'b0;
      beat <= 3'd0;
    end else begin
      if (!config_req_sync)
        config_ignore <= 1'b0;

      if (config_take) begin
        config_ack <= 1'b1;
        config_busy <= 1'b1;
        beat <= 3'd0;
      end else if (config_busy && config_is_track) begin
        config_busy <= 1'b0;
      end else if (beat_taken) begin
        beat <= beat + 3'd1;
        if (beat_last)
          config_busy <= 1'b0;
      end else if (!config_busy && !config_req_sync) begin
        config_ack <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (config_take) begin
      config_addr_q <= config_addr;
      config_data_q <= config_data;
    end
  end

  // tracker settings
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_en <= 1'b1;
      track_shift <= 4'd8;
    end else if (config_busy && config_is_track) begin
      track_en <= config_data_q[0];
      track_shift <= config_data_q[11:8];
    end
  end

  // partition configuration beats
  // thresholds and crc go to every partition, low field in beats 0 to 3 and high field in beats 4 to 7
  reg [7:0]  beat_addr;
  reg [15:0] beat_data;

  always @(*) begin
    if (config_is_chan) begin
      beat_addr = 8'h08;
      beat_data = {8'd0, config_data_q[7:0]};
    end else if (config_addr_q == ADDR_THRESH_SOFT) begin
      beat_addr = {7'd0, beat[2]};
      beat_data = beat[2] ? {6'd0, config_data_q[25:16]} : {6'd0, config_data_q[9:0]};
    end else if (config_addr_q == ADDR_THRESH_HARD) begin
      beat_addr = {7'd1, beat[2]};
      beat_data = beat[2] ? {10'd0, config_data_q[21:16]} : {10'd0, config_data_q[5:0]};
    end else begin
      beat_addr = {7'd2, beat[2]};
      beat_data = beat[2] ? {8'd0, config_data_q[23:16]} : config_data_q[15:0];
    end
  end

  assign cfg_valid = config_busy & ~config_is_track;
  assign cfg_part = config_is_chan ? config_addr_q[1:0] : beat[1:0];
  assign cfg_slot = config_is_chan ? config_addr_q[4:2] : 3'd0;
  assign cfg_addr = beat_addr;
  assign cfg_data = beat_data;

  // core register access
  reg        access_ignore;
  reg        read_pending;
  reg        access_write_q;
  reg [4:0]  access_addr_q;
  reg [9:0]  access_index_q;
  reg [31:0] access_wdata_q;

  wire access_take;
  wire table_done;

  assign access_take = access_req_sync & ~access_ack & ~access_ignore;
  assign table_done = tbl_valid & tbl_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ignore <= 1'b1;
      access_ack <= 1'b0;
      access_done <= 1'b0;
      read_pending <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      if (!access_req_sync)
        access_ignore <= 1'b0;

      if (access_take) begin
        access_ack <= 1'b1;
        tbl_valid <= access_addr == ADDR_AA_DATA;
        read_pending <= access_addr != ADDR_AA_DATA;
      end

      if (read_pending) begin
        read_pending <= 1'b0;
        access_done <= 1'b1;
      end

      if (table_done) begin
        tbl_valid <= 1'b0;
        access_done <= 1'b1;
      end

      if (access_done && !access_req_sync) begin
        access_done <= 1'b0;
        access_ack <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (access_take) begin
      access_write_q <= access_write;
      access_addr_q <= access_addr;
      access_index_q <= access_index;
      access_wdata_q <= access_wdata;
    end
  end

  assign tbl_write = access_write_q;
  assign tbl_index = access_index_q;
  assign tbl_wdata = access_wdata_q;

  // read data, held until the next access is taken
  reg [15:0] counter_value;

  always @(*) begin
    case (access_addr_q)
      ADDR_FC:        counter_value = fc;
      ADDR_TAG_DROPS: counter_value = tag_drops;
      ADDR_PKT_DROPS: counter_value = pkt_drops;
      ADDR_PKT_COUNT: counter_value = pkt_count;
      ADDR_MISSES:    counter_value = lookup_misses;
      default:        counter_value = 16'd0;
    endcase
  end

  always @(posedge clk) begin
    if (read_pending)
      access_rdata <= {16'd0, counter_value};
    else if (table_done)
      access_rdata <= access_write_q ? 32'd0 : tbl_rdata;
  end

endmodule
