module apb_regs (
  input             clk,
  input             rst_n,

  input      [11:0] paddr,
  input             psel,
  input             penable,
  input             pwrite,
  input      [31:0] pwdata,
  output reg [31:0] prdata,
  output reg        pready,
  output reg        pslverr,

  input             pll_lock,
  input             core_released,
  input             ref_released,
  input             sweep_busy,
  output reg        core_hold,

  output reg        config_req,
  output reg [6:0]  config_addr,
  output reg [25:0] config_data,
  input             config_ack,

  output reg        access_req,
  output reg        access_write,
  output reg [4:0]  access_addr,
  output reg [9:0]  access_index,
  output reg [31:0] access_wdata,
  input             access_ack,
  input             access_done,
  input      [31:0] access_rdata,

  output reg        pll_req,
  output reg        pll_write,
  output reg [5:0]  pll_wdata,
  input             pll_ack,
  input      [5:0]  pll_rdata
);

  localparam [31:0] ID_VALUE = 32'h44454D31;
  localparam        CONFIG_COUNT = 28;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_CORE = 2'd1;
  localparam [1:0] STATE_PLL  = 2'd2;

  // bus inputs
  reg        sel_q;
  reg        enable_q;
  reg        write_q;
  reg [9:0]  word_q;
  reg [31:0] wdata_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= psel;
      enable_q <= penable;
    end
  end

  always @(posedge clk) begin
    write_q <= pwrite;
    word_q <= paddr[11:2];
    wdata_q <= pwdata;
  end

  // status inputs
  wire lock_sync;
  wire core_ready;
  wire ref_ready;
  wire sweep_sync;

  // LOCK and SWEEP_BUSY are live, so presetn leaves their synchronizers alone and the first access after it
  // reads them right
  sync_2ff u_lock_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pll_lock),
    .q     (lock_sync)
  );

  // both ready flags reset to 1, so that a presetn alone neither counts as a core reset nor loses an abort
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_released),
    .q     (core_ready)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ref_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ref_released),
    .q     (ref_ready)
  );

  sync_2ff u_sweep_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (sweep_busy),
    .q     (sweep_sync)
  );

  // acknowledges
  // these reset to 1, so that no request is raised before the acknowledge of the withdrawn one is seen low
  wire config_ack_sync;
  wire access_ack_sync;
  wire access_done_sync;
  wire pll_ack_sync;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_config_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_access_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (access_ack_sync)
  );

  sync_2ff u_access_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_done),
    .q     (access_done_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_pll_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pll_ack),
    .q     (pll_ack_sync)
  );

  // status events
  reg  lock_prev;
  reg  core_ready_prev;
  wire lock_fall;
  wire core_ready_rise;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_prev <= 1'b0;
      core_ready_prev <= 1'b1;
    end else begin
      lock_prev <= lock_sync;
      core_ready_prev <= core_ready;
    end
  end

  assign lock_fall = lock_prev & ~lock_sync;
  assign core_ready_rise = core_ready & ~core_ready_prev;

  // address decode
  reg [1:0] state;
  wire      start;
  wire      is_chan;
  wire [4:0] chan;

  // an access phase without a seen setup phase also starts a transfer, because the setup may fall in the reset
  reg served;

  assign start = sel_q & (~enable_q | ~served) & ~pready & (state == STATE_IDLE);
  assign chan = word_q[4:0];
  assign is_chan = (word_q[9:5] == 5'b00010) & (chan < 5'd24);

  reg is_valid;
  reg is_core;

  always @(*) begin
    is_core = 1'b0;
    case (word_q)
      10'h000, 10'h001, 10'h002, 10'h003, 10'h004,
      10'h00C, 10'h00D, 10'h00E, 10'h010:
        is_valid = 1'b1;
      10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h011: begin
        is_valid = 1'b1;
        is_core = ~write_q | (word_q == 10'h011);
      end
      default:
        is_valid = is_chan;
    endcase
  end

  // register file
  reg         track_en;
  reg  [3:0]  track_shift;
  reg  [9:0]  soft_le;
  reg  [9:0]  soft_zb;
  reg  [5:0]  hard_le;
  reg  [5:0]  hard_zb;
  reg  [23:0] crc_init;
  reg  [9:0]  aa_index;
  reg  [191:0] chan_cfg;
  reg         lock_lost;
  reg         core_reset_seen;
  reg  [CONFIG_COUNT-1:0] pending;

  wire    local_write;
  integer channel;

  assign local_write = start & write_q & is_valid & ~is_core;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_hold <= 1'b0;
      track_en <= 1'b1;
      track_shift <= 4'd8;
      soft_le <= 10'd80;
      soft_zb <= 10'd120;
      hard_le <= 6'd28;
      hard_zb <= 6'd26;
      crc_init <= 24'h555555;
      aa_index <= 10'd0;
      chan_cfg <= {24{8'hC0}};
    end else if (local_write) begin
      case (word_q)
        10'h001: core_hold <= wdata_q[0];
        10'h004: begin
          track_en <= wdata_q[0];
          track_shift <= wdata_q[11:8];
        end
        10'h00C: begin
          soft_le <= wdata_q[9:0];
          soft_zb <= wdata_q[25:16];
        end
        10'h00D: begin
          hard_le <= wdata_q[5:0];
          hard_zb <= wdata_q[21:16];
        end
        10'h00E: crc_init <= wdata_q[23:0];
        10'h010: aa_index <= wdata_q[9:0];
        default:
          if (is_chan)
            for (channel = 0; channel < 24; channel = channel + 1)
              if (chan == channel)
                chan_cfg[8*channel +: 8] <= wdata_q[7:0];
      endcase
    end
  end

  // sticky status, a new event wins over a clear in the same cycle
  wire status_write;

  assign status_write = local_write & (word_q == 10'h002);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_lost <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      lock_lost <= lock_fall | (lock_lost & ~(status_write & wdata_q[1]));
      core_reset_seen <= core_ready_rise | (core_reset_seen & ~(status_write & wdata_q[2]));
    end
  end

  // config values by pending index
  wire [31:0] config_value [0:CONFIG_COUNT-1];
  wire [6:0]  config_word [0:CONFIG_COUNT-1];

  assign config_value[0] = {20'd0, track_shift, 7'd0, track_en};
  assign config_value[1] = {6'd0, soft_zb, 6'd0, soft_le};
  assign config_value[2] = {10'd0, hard_zb, 10'd0, hard_le};
  assign config_value[3] = {8'd0, crc_init};
  assign config_word[0] = 7'h04;
  assign config_word[1] = 7'h0C;
  assign config_word[2] = 7'h0D;
  assign config_word[3] = 7'h0E;

  genvar c;
  generate
    for (c = 0; c < 24; c = c + 1) begin : g_chan
      assign config_value[4+c] = {24'd0, chan_cfg[8*c +: 8]};
      assign config_word[4+c] = 7'h40 + c;
    end
  endgenerate

  // pending flags
  reg [CONFIG_COUNT-1:0] write_mask;

  always @(*) begin
    write_mask = {CONFIG_COUNT{1'b0}};
    if (local_write) begin
      case (word_q)
        10'h004: write_mask[0] = 1'b1;
        10'h00C: write_mask[1] = 1'b1;
        10'h00D: write_mask[2] = 1'b1;
        10'h00E: write_mask[3] = 1'b1;
        default:
          if (is_chan)
            write_mask[4+chan] = 1'b1;
      endcase
    end
  end

  reg [4:0] next_index;
  integer k;

  always @(*) begin
    next_index = 5'd0;
    for (k = CONFIG_COUNT - 1; k >= 0; k = k - 1)
      if (pending[k])
        next_index = k[4:0];
  end

  wire config_send;
  wire config_busy;

  assign config_send = ~config_req & ~config_ack_sync & core_ready & (|pending);
  assign config_busy = (|pending) | config_req | config_ack_sync;

  // a resend after every core reset, and the reset value after presetn, set every flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= {CONFIG_COUNT{1'b1}};
    else if (core_ready_rise)
      pending <= {CONFIG_COUNT{1'b1}};
    else if (config_send)
      pending <= (pending & ~({{(CONFIG_COUNT-1){1'b0}}, 1'b1} << next_index)) | write_mask;
    else
      pending <= pending | write_mask;
  end

  // config handshake
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      config_req <= 1'b0;
    else if (config_send)
      config_req <= 1'b1;
    else if (config_ack_sync || !core_ready)
      config_req <= 1'b0;
  end

  always @(posedge clk) begin
    if (config_send) begin
      config_addr <= config_word[next_index];
      config_data <= config_value[next_index][25:0];
    end
  end

  // local read data
  reg [31:0] read_value;

  always @(*) begin
    case (word_q)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {31'd0, core_hold};
      10'h002: read_value = {26'd0, core_ready, config_busy, sweep_sync, core_reset_seen, lock_lost, lock_sync};
      10'h004: read_value = config_value[0];
      10'h00C: read_value = config_value[1];
      10'h00D: read_value = config_value[2];
      10'h00E: read_value = config_value[3];
      10'h010: read_value = {22'd0, aa_index};
      default: read_value = is_chan ? {24'd0, chan_cfg[8*chan +: 8]} : 32'd0;
    endcase
  end

  // access sequence and response
  wire pll_refused;

  assign pll_refused = write_q & ~core_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      access_req <= 1'b0;
      pll_req <= 1'b0;
      served <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (start)
        served <= 1'b0;
      if (pready)
        served <= 1'b1;

      case (state)
        STATE_IDLE:
          if (start) begin
            if (!is_valid) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= 32'd0;
            end else if (word_q == 10'h003) begin
              if (pll_refused) begin
                pready <= 1'b1;
                pslverr <= 1'b1;
                prdata <= 32'd0;
              end else begin
                state <= STATE_PLL;
              end
            end else if (is_core) begin
              state <= STATE_CORE;
            end else begin
              pready <= 1'b1;
              prdata <= write_q ? 32'd0 : read_value;
            end
          end

        STATE_CORE:
          if (!access_req) begin
            if (!core_ready) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= 32'd0;
              state <= STATE_IDLE;
            end else if (!access_ack_sync && !access_done_sync) begin
              access_req <= 1'b1;
            end
          end else if (access_done_sync) begin
            pready <= 1'b1;
            prdata <= access_rdata;
            access_req <= 1'b0;
            state <= STATE_IDLE;
          end else if (!core_ready) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
            access_req <= 1'b0;
            state <= STATE_IDLE;
          end

        STATE_PLL:
          if (!pll_req) begin
            if (!ref_ready) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= 32'd0;
              state <= STATE_IDLE;
            end else if (!pll_ack_sync) begin
              pll_req <= 1'b1;
            end
          end else if (pll_ack_sync) begin
            pready <= 1'b1;
            prdata <= pll_write ? 32'd0 : {24'd0, pll_rdata[5:2], 2'b00, pll_rdata[1:0]};
            pll_req <= 1'b0;
            state <= STATE_IDLE;
          end else if (!ref_ready) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
            pll_req <= 1'b0;
            state <= STATE_IDLE;
          end

        default:
          state <= STATE_IDLE;
      endcase
    end
  end

  // handshake payloads, held without reset from request to acknowledge
  always @(posedge clk) begin
    if (state == STATE_CORE && !access_req && core_ready && !access_ack_sync && !access_done_sync) begin
      access_write <= write_q;
      access_addr <= word_q[4:0];
      access_index <= aa_index;
      access_wdata <= wdata_q;
    end
    if (state == STATE_PLL && !pll_req && ref_ready && !pll_ack_sync) begin
      pll_write <= write_q;
      pll_wdata <= {wdata_q[7:4], wdata_q[1:0]};
    end
  end

endmodule
