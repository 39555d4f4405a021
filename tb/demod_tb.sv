`timescale 1ns/1ps

module demod_tb;

  // register map
  localparam [11:0] REG_ID            = 12'h000;
  localparam [11:0] REG_CTRL          = 12'h004;
  localparam [11:0] REG_STATUS        = 12'h008;
  localparam [11:0] REG_PLL           = 12'h00C;
  localparam [11:0] REG_TRACK         = 12'h010;
  localparam [11:0] REG_FC            = 12'h014;
  localparam [11:0] REG_TAG_DROPS     = 12'h018;
  localparam [11:0] REG_PKT_DROPS     = 12'h01C;
  localparam [11:0] REG_PKT_COUNT     = 12'h020;
  localparam [11:0] REG_LOOKUP_MISSES = 12'h024;
  localparam [11:0] REG_THRESH_SOFT   = 12'h030;
  localparam [11:0] REG_THRESH_HARD   = 12'h034;
  localparam [11:0] REG_CRC_INIT      = 12'h038;
  localparam [11:0] REG_AA_INDEX      = 12'h040;
  localparam [11:0] REG_AA_DATA       = 12'h044;
  localparam [11:0] REG_CHAN_CFG      = 12'h100;

  localparam integer STATUS_LOCK        = 0;
  localparam integer STATUS_LOCK_LOST   = 1;
  localparam integer STATUS_CORE_RESET  = 2;
  localparam integer STATUS_SWEEP_BUSY  = 3;
  localparam integer STATUS_CONFIG_BUSY = 4;
  localparam integer STATUS_CORE_READY  = 5;

  localparam integer MAX_SAMPLES = 131072;
  localparam integer MAX_WORDS   = 65536;
  localparam integer MAX_CONFIG  = 4096;
  localparam integer MAX_PACKETS = 1024;
  localparam integer MAX_OFFSETS = 8192;

  // clocks
  real    ref_half_ns = 12.5;
  real    pclk_half_ns = 10.0;
  reg     ref_clk = 1'b0;
  reg     pclk = 1'b0;

  always #(ref_half_ns) ref_clk = ~ref_clk;
  always #(pclk_half_ns) pclk = ~pclk;

  // dut ports
  reg         rst_n = 1'b1;
  reg         presetn = 1'b1;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [9:0]  scan_in = 10'd0;
  wire [9:0]  scan_out;

  reg         smp_valid = 1'b0;
  reg  [7:0]  smp_i = 8'd0;
  reg  [7:0]  smp_q = 8'd0;
  reg  [4:0]  smp_tag = 5'd0;
  wire        smp_ready;
  wire        sample_clk;

  wire [31:0] m_axis_tdata;
  wire [3:0]  m_axis_tkeep;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  reg         m_axis_tready = 1'b1;
  wire        stream_clk;
  wire        stream_reset_n;

  reg  [11:0] s_apb_paddr = 12'd0;
  reg         s_apb_psel = 1'b0;
  reg         s_apb_penable = 1'b0;
  reg         s_apb_pwrite = 1'b0;
  reg  [31:0] s_apb_pwdata = 32'd0;
  wire [31:0] s_apb_prdata;
  wire        s_apb_pready;
  wire        s_apb_pslverr;

  demod_top dut (
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_ready      (smp_ready),
    .sample_clk     (sample_clk),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .stream_clk     (stream_clk),
    .stream_reset_n (stream_reset_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_apb_paddr    (s_apb_paddr),
    .s_apb_psel     (s_apb_psel),
    .s_apb_penable  (s_apb_penable),
    .s_apb_pwrite   (s_apb_pwrite),
    .s_apb_pwdata   (s_apb_pwdata),
    .s_apb_prdata   (s_apb_prdata),
    .s_apb_pready   (s_apb_pready),
    .s_apb_pslverr  (s_apb_pslverr),
    .ref_clk        (ref_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // test selection
  string  test_name;
  integer seed = 1;
  integer errors = 0;
  integer stall_percent = 0;
  reg     hold_check_enable = 1'b1;

  // the rule that a phase of a run checks, named in its failures
  string  rule = "";

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (rule == "")
        $display("BENCH FAIL %0t: %s", $realtime, message);
      else
        $display("BENCH FAIL %0t: %s: %s", $realtime, rule, message);
    end
  endtask

  // watchdog
  real watchdog_ns = 3000000.0;

  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL watchdog at %0t in test %s", $realtime, test_name);
    $finish;
  end

  // apb master
  task automatic apb_access(input bit write, input [11:0] addr, input [31:0] wdata,
                            output [31:0] rdata, output bit error);
    integer waits;
    begin
      @(posedge pclk);
      s_apb_paddr <= addr;
      s_apb_pwrite <= write;
      s_apb_pwdata <= wdata;
      s_apb_psel <= 1'b1;
      s_apb_penable <= 1'b0;
      @(posedge pclk);
      s_apb_penable <= 1'b1;
      waits = 0;
      @(posedge pclk);
      while (!s_apb_pready) begin
        // the bus master shares presetn, so a reset ends its transfer
        if (!presetn)
          break;
        waits = waits + 1;
        if (waits > 20000) begin
          fail($sformatf("apb access to %h never completed", addr));
          break;
        end
        @(posedge pclk);
      end
      rdata = s_apb_prdata;
      error = s_apb_pslverr || !presetn;
      s_apb_psel <= 1'b0;
      s_apb_penable <= 1'b0;
    end
  endtask

  task automatic apb_write(input [11:0] addr, input [31:0] data);
    reg [31:0] unused;
    bit        error;
    begin
      apb_access(1'b1, addr, data, unused, error);
      if (error)
        fail($sformatf("write of %h to %h gave pslverr", data, addr));
    end
  endtask

  task automatic apb_read(input [11:0] addr, output [31:0] data);
    bit error;
    begin
      apb_access(1'b0, addr, 32'd0, data, error);
      if (error)
        fail($sformatf("read of %h gave pslverr", addr));
    end
  endtask

  task automatic apb_expect(input [11:0] addr, input [31:0] mask, input [31:0] value, input string what);
    reg [31:0] data;
    begin
      apb_read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    end
  endtask

  task automatic wait_status(input integer bit_index, input bit value, input integer limit_us);
    reg [31:0] data;
    real       start;
    begin
      start = $realtime;
      apb_read(REG_STATUS, data);
      while (data[bit_index] !== value) begin
        if ($realtime - start > limit_us * 1000.0) begin
          fail($sformatf("STATUS bit %0d did not become %0b within %0d us", bit_index, value, limit_us));
          break;
        end
        apb_read(REG_STATUS, data);
      end
    end
  endtask

  // case files
  reg [23:0] samples [0:MAX_SAMPLES-1];
  reg [47:0] config_writes [0:MAX_CONFIG-1];
  reg [39:0] expected_words [0:MAX_WORDS-1];
  reg [47:0] expected_registers [0:63];
  integer    expected_register_count = 0;
  integer    sample_count = 0;
  integer    config_count = 0;
  integer    expected_word_count = 0;

  integer expected_start [0:MAX_PACKETS-1];
  integer expected_length [0:MAX_PACKETS-1];
  bit     expected_seen [0:MAX_PACKETS-1];
  integer expected_count = 0;

  // offsets that the packet may carry, {reached, packet, offset} a line
  reg [35:0] allowed_offsets [0:MAX_OFFSETS-1];
  integer    allowed_first [0:MAX_PACKETS-1];
  integer    allowed_count [0:MAX_PACKETS-1];
  bit        allowed_reached [0:MAX_PACKETS-1];
  bit        tracker_on = 1'b1;
  string     case_folder = "tests/cases/";

  task automatic load_case(input string name);
    integer index;
    begin
      for (index = 0; index < MAX_SAMPLES; index = index + 1)
        samples[index] = 24'hffffff;
      for (index = 0; index < MAX_CONFIG; index = index + 1)
        config_writes[index] = 48'hffffffffffff;
      for (index = 0; index < MAX_WORDS; index = index + 1)
        expected_words[index] = 40'hffffffffff;
      for (index = 0; index < MAX_OFFSETS; index = index + 1)
        allowed_offsets[index] = 36'hfffffffff;
      $readmemh({case_folder, name, ".smp"}, samples);
      $readmemh({case_folder, name, ".cfg"}, config_writes);
      $readmemh({case_folder, name, ".exp"}, expected_words);
      $readmemh({case_folder, name, ".off"}, allowed_offsets);
      for (index = 0; index < 64; index = index + 1)
        expected_registers[index] = 48'hffffffffffff;
      $readmemh({case_folder, name, ".reg"}, expected_registers);
      expected_register_count = 0;
      while (expected_register_count < 64 && expected_registers[expected_register_count] !== 48'hffffffffffff)
        expected_register_count = expected_register_count + 1;
      sample_count = 0;
      while (sample_count < MAX_SAMPLES && samples[sample_count] !== 24'hffffff)
        sample_count = sample_count + 1;
      config_count = 0;
      while (config_count < MAX_CONFIG && config_writes[config_count] !== 48'hffffffffffff)
        config_count = config_count + 1;

      // TRACK.EN as the case leaves it, 1 from reset
      tracker_on = 1'b1;
      for (index = 0; index < config_count; index = index + 1)
        if (config_writes[index][43:32] == REG_TRACK)
          tracker_on = config_writes[index][0];
      expected_word_count = 0;
      while (expected_word_count < MAX_WORDS && expected_words[expected_word_count] !== 40'hffffffffff)
        expected_word_count = expected_word_count + 1;

      // split the expected words into packets at tlast
      expected_count = 0;
      index = 0;
      while (index < expected_word_count) begin
        expected_start[expected_count] = index;
        while (index < expected_word_count && !expected_words[index][36])
          index = index + 1;
        expected_length[expected_count] = index - expected_start[expected_count] + 1;
        expected_seen[expected_count] = 1'b0;
        allowed_first[expected_count] = 0;
        allowed_count[expected_count] = 0;
        allowed_reached[expected_count] = 1'b0;
        expected_count = expected_count + 1;
        index = index + 1;
      end

      index = 0;
      while (index < MAX_OFFSETS && allowed_offsets[index] !== 36'hfffffffff) begin
        if (index > 0 && allowed_offsets[index][31:16] < allowed_offsets[index - 1][31:16])
          fail($sformatf("case %s: allowed offsets out of packet order at line %0d", name, index));
        else if (allowed_offsets[index][31:16] >= expected_count)
          fail($sformatf("case %s: allowed offset for packet %0d of %0d", name, allowed_offsets[index][31:16],
                         expected_count));
        else begin
          if (allowed_count[allowed_offsets[index][31:16]] == 0)
            allowed_first[allowed_offsets[index][31:16]] = index;
          allowed_count[allowed_offsets[index][31:16]] += 1;
          if (allowed_offsets[index][35:32] != 0)
            allowed_reached[allowed_offsets[index][31:16]] = 1'b1;
        end
        index = index + 1;
      end
      for (index = 0; index < expected_count; index = index + 1)
        if (allowed_count[index] == 0)
          fail($sformatf("case %s: no allowed offset for packet %0d", name, index));
      if (sample_count == 0)
        fail({"case ", name, " has no samples"});
      $display("case %s: %0d samples, %0d register writes, %0d expected packets", name, sample_count,
               config_count, expected_count);
    end
  endtask

  // register writes and presetn pulses during traffic, {kind, transfer, addr, data} a line
  localparam integer MAX_EVENTS = 64;
  localparam [3:0]   EVENT_WRITE = 4'd1;
  localparam [3:0]   EVENT_APB_RESET = 4'd2;

  reg [67:0] case_events [0:MAX_EVENTS-1];
  integer    event_count = 0;

  task automatic load_events(input string name);
    begin
      for (event_count = 0; event_count < MAX_EVENTS; event_count = event_count + 1)
        case_events[event_count] = {68{1'b1}};
      $readmemh({case_folder, name, ".evt"}, case_events);
      event_count = 0;
      while (event_count < MAX_EVENTS && case_events[event_count] !== {68{1'b1}})
        event_count = event_count + 1;
      if (event_count == 0)
        fail({"case ", name, " has no events"});
    end
  endtask

  // each event starts once its number of transfers has been taken after first_sent
  task automatic drive_events(input integer first_sent);
    integer index;
    begin
      for (index = 0; index < event_count; index = index + 1) begin
        wait (sent - first_sent >= case_events[index][63:44]);
        if (case_events[index][67:64] == EVENT_WRITE) begin
          $display("%0t: write %h to %h after transfer %0d", $realtime, case_events[index][31:0],
                   case_events[index][43:32], sent - first_sent);
          apb_write(case_events[index][43:32], case_events[index][31:0]);
        end else if (case_events[index][67:64] == EVENT_APB_RESET) begin
          $display("%0t: presetn after transfer %0d", $realtime, sent - first_sent);
          @(posedge pclk);
          presetn = 1'b0;
          #100;
          @(posedge pclk);
          presetn = 1'b1;
          apply_settings();
        end else
          fail($sformatf("event %0d of unknown kind %0d", index, case_events[index][67:64]));
      end
    end
  endtask

  task automatic apply_config;
    integer index;
    begin
      for (index = 0; index < config_count; index = index + 1)
        apb_write(config_writes[index][43:32], config_writes[index][31:0]);
    end
  endtask

  // the case's register writes other than the table
  task automatic apply_settings;
    integer index;
    begin
      for (index = 0; index < config_count; index = index + 1)
        if (config_writes[index][43:32] != REG_AA_INDEX && config_writes[index][43:32] != REG_AA_DATA)
          apb_write(config_writes[index][43:32], config_writes[index][31:0]);
    end
  endtask

  // access-address entries of the case, reloaded after a core reset
  task automatic reload_table;
    integer index;
    begin
      for (index = 0; index < config_count; index = index + 1)
        if (config_writes[index][43:32] == REG_AA_INDEX || config_writes[index][43:32] == REG_AA_DATA)
          apb_write(config_writes[index][43:32], config_writes[index][31:0]);
    end
  endtask

  // sample driver on the forwarded core clock, four transfers offered in five cycles, or one in every cycle
  integer sent = 0;
  bit     full_rate = 1'b0;
  integer invalid_tags_sent = 0;
  real    first_transfer_ns = 0.0;
  real    last_transfer_ns = 0.0;
  bit     driving = 1'b0;

  // a pass ends early when pass_number moves on, as it does when a core reset cuts the traffic
  integer pass_number = 0;
  real    pass_first_ns = 0.0;

  task automatic drive_samples(input integer first, input integer count);
    integer index;
    integer phase;
    integer pass;
    begin
      index = first;
      phase = 0;
      pass = pass_number;
      driving = 1'b1;
      while (index < first + count) begin
        @(posedge sample_clk);
        if (pass != pass_number)
          return;
        if (smp_valid && smp_ready) begin
          if (sent == 0)
            first_transfer_ns = $realtime;
          if (index == first)
            pass_first_ns = $realtime;
          last_transfer_ns = $realtime;
          sent = sent + 1;
          if (smp_tag >= 5'd24)
            invalid_tags_sent = invalid_tags_sent + 1;
          index = index + 1;
        end
        if (!(smp_valid && !smp_ready)) begin
          if ((phase == 4 && !full_rate) || index >= first + count) begin
            smp_valid <= 1'b0;
          end else begin
            smp_valid <= 1'b1;
            smp_tag <= samples[index][20:16];
            smp_i <= samples[index][15:8];
            smp_q <= samples[index][7:0];
          end
          phase = (phase == 4) ? 0 : phase + 1;
        end
      end
      @(posedge sample_clk);
      smp_valid <= 1'b0;
      driving = 1'b0;
    end
  endtask

  // core clock period, seen on the forwarded clock
  real core_period_ns = 8.333;
  real last_edge_ns = 0.0;

  always @(posedge sample_clk) begin
    if (last_edge_ns > 0.0)
      core_period_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;
  end

  // stream sink that drops a partial packet on stream_reset_n, as the DMA does
  reg [39:0] received [0:4095];
  integer    received_length = 0;
  integer    packets_received = 0;
  integer    packets_matched = 0;
  integer    packets_cut = 0;
  reg [31:0] held_data;
  reg [3:0]  held_keep;
  reg        held_last;
  reg        held_valid = 1'b0;

  always @(posedge stream_clk or negedge stream_reset_n) begin
    if (!stream_reset_n) begin
      if (received_length != 0)
        packets_cut = packets_cut + 1;
      received_length = 0;
      held_valid <= 1'b0;
    end else begin
      if (hold_check_enable && held_valid && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the beat was taken");
      if (hold_check_enable && held_valid &&
          (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last))
        fail("stream beat changed while m_axis_tready was low");
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_keep <= m_axis_tkeep;
      held_last <= m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        if (received_length < 4096)
          received[received_length] = {3'b000, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
        received_length = received_length + 1;
        if (m_axis_tlast) begin
          check_packet();
          received_length = 0;
        end
      end
    end
  end

  always @(posedge stream_clk)
    if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1 && stream_reset_n === 1'b1)
      fail("m_axis_tvalid is unknown out of reset");

  always @(posedge stream_clk)
    if (!stream_reset_n && m_axis_tvalid === 1'b1)
      fail("m_axis_tvalid high during a core reset");

  always @(posedge sample_clk)
    if (!stream_reset_n && smp_ready === 1'b1)
      fail("smp_ready high during a core reset");

  // smp_ready lows while the core runs
  bit     watch_intake = 1'b0;
  integer ready_low_cycles = 0;
  real    ready_low_first_ns = 0.0;

  always @(posedge sample_clk)
    if (watch_intake && smp_ready !== 1'b1) begin
      if (ready_low_cycles == 0)
        ready_low_first_ns = $realtime;
      ready_low_cycles = ready_low_cycles + 1;
    end

  // random stalls
  always @(posedge stream_clk)
    if (stall_percent > 0)
      m_axis_tready <= (($urandom % 100) >= stall_percent);

  // the offset estimate is left out of the match and checked on its own against the case's allowed offsets, so
  // that a wrong estimate does not throw the later packets of the channel out of step
  function automatic bit packet_equal(input integer packet);
    integer index;
    integer start;
    begin
      start = expected_start[packet];
      packet_equal = 1'b1;
      if (expected_length[packet] != received_length)
        packet_equal = 1'b0;
      else if (received[0] !== expected_words[start])
        packet_equal = 1'b0;
      else begin
        if (received[1][39:16] !== expected_words[start + 1][39:16])
          packet_equal = 1'b0;
        for (index = 2; index < received_length; index = index + 1)
          if (received[index] !== expected_words[start + index])
            packet_equal = 1'b0;
      end
    end
  endfunction

  task automatic show_difference(input integer packet);
    integer index;
    begin
      for (index = 0; index < received_length && index < expected_length[packet]; index = index + 1)
        if (received[index] !== expected_words[expected_start[packet] + index])
          $display("  word %0d: %h, model %h", index, received[index], expected_words[expected_start[packet] + index]);
    end
  endtask

  // a packet is matched to the first unseen expected packet of its channel that it equals
  // packets whose air time spans a core reset cannot be predicted and are only counted
  bit checking = 1'b1;
  integer packets_unchecked = 0;

  // offset comparisons of the run
  // With the tracker on, the timing of one correction changes the later estimates, which the model's sets
  // do not follow. A packet that a tracker change reaches may then lie outside its set, and within 64 units
  // of the model's value it is printed and counted, not failed.
  localparam integer OFFSET_FEEDBACK_BOUND = 64;

  integer offsets_exact = 0;
  integer offsets_in_set = 0;
  integer offsets_outside = 0;
  integer offsets_outside_largest = 0;
  integer offsets_failed = 0;

  task automatic check_offset(input integer packet);
    integer index;
    integer distance;
    integer nearest;
    integer difference;
    bit found;
    reg signed [15:0] offset_got;
    reg signed [15:0] offset_want;
    reg signed [15:0] value;
    reg signed [15:0] lowest;
    reg signed [15:0] highest;
    string where;
    begin
      offset_got = received[1][15:0];
      offset_want = expected_words[expected_start[packet] + 1][15:0];
      found = 1'b0;
      nearest = 65536;
      lowest = 16'sh7fff;
      highest = 16'sh8000;
      for (index = allowed_first[packet]; index < allowed_first[packet] + allowed_count[packet]; index = index + 1) begin
        value = allowed_offsets[index][15:0];
        if (value == offset_got)
          found = 1'b1;
        distance = offset_got - value;
        if (distance < 0)
          distance = -distance;
        if (distance < nearest)
          nearest = distance;
        if (value < lowest)
          lowest = value;
        if (value > highest)
          highest = value;
      end
      difference = offset_got - offset_want;
      if (difference < 0)
        difference = -difference;
      where = $sformatf("packet %0d on channel %0d, header %h: offset estimate %0d, model %0d, allowed %0d values from %0d to %0d",
                        packet, received[0][31:27], received[0][31:0], offset_got, offset_want, allowed_count[packet],
                        lowest, highest);

      if (found && allowed_count[packet] == 1)
        offsets_exact = offsets_exact + 1;
      else if (found)
        offsets_in_set = offsets_in_set + 1;
      else if (tracker_on && allowed_reached[packet] && difference <= OFFSET_FEEDBACK_BOUND) begin
        offsets_outside = offsets_outside + 1;
        if (nearest > offsets_outside_largest)
          offsets_outside_largest = nearest;
        $display("offset outside the allowed set by %0d units, %0d from the model's: %s", nearest, difference, where);
      end
      else begin
        offsets_failed = offsets_failed + 1;
        if (tracker_on && allowed_reached[packet])
          fail($sformatf("offset outside the allowed set by %0d units, %0d from the model's, beyond %0d: %s", nearest,
                         difference, OFFSET_FEEDBACK_BOUND, where));
        else
          fail($sformatf("offset outside the allowed set by %0d units, exact comparison: %s", nearest, where));
      end
    end
  endtask

  task automatic check_packet;
    integer packet;
    integer candidate;
    integer same_channel;
    begin
      if (!checking) begin
        packets_unchecked = packets_unchecked + 1;
        return;
      end
      packets_received = packets_received + 1;
      candidate = -1;
      same_channel = -1;
      for (packet = 0; packet < expected_count && candidate < 0; packet = packet + 1)
        if (!expected_seen[packet] && expected_words[expected_start[packet]][31:27] == received[0][31:27]) begin
          if (same_channel < 0)
            same_channel = packet;
          if (packet_equal(packet))
            candidate = packet;
        end
      if (same_channel < 0)
        fail($sformatf("unexpected packet on channel %0d, header %h", received[0][31:27], received[0][31:0]));
      else if (candidate < 0) begin
        fail($sformatf("packet on channel %0d differs from the model: header %h (expected %h), CRC correct %0b (expected %0b), %0d words (expected %0d)",
                       received[0][31:27], received[0][31:0], expected_words[expected_start[same_channel]][31:0],
                       received[0][24], expected_words[expected_start[same_channel]][24],
                       received_length, expected_length[same_channel]));
        show_difference(same_channel);
      end
      else begin
        expected_seen[candidate] = 1'b1;
        packets_matched = packets_matched + 1;
        check_offset(candidate);
      end
    end
  endtask

  task automatic clear_matches;
    integer packet;
    begin
      for (packet = 0; packet < expected_count; packet = packet + 1)
        expected_seen[packet] = 1'b0;
      packets_matched = 0;
      packets_received = 0;
    end
  endtask

  task automatic wait_packets(input integer count, input integer limit_us);
    real    start;
    integer packet;
    begin
      start = $realtime;
      while (packets_matched < count && $realtime - start < limit_us * 1000.0)
        #100;
      if (packets_matched < count) begin
        fail($sformatf("%0d of %0d expected packets arrived", packets_matched, count));
        for (packet = 0; packet < expected_count; packet = packet + 1)
          if (!expected_seen[packet])
            fail($sformatf("packet %0d on channel %0d (header %h, %0d words) was not received as the model gives it", packet,
                           expected_words[expected_start[packet]][31:27], expected_words[expected_start[packet]][31:0],
                           expected_length[packet]));
      end
    end
  endtask

  // reset and bring-up
  // In simulation an asynchronous reset acts only on its edge, and the core clock does not run before lock,
  // so a core reset that starts low from a random state would never clear the core's registers. test_mode
  // routes the raw resets and the reference clock to every domain for the first 100 ns, and the resets fall
  // 1 ns in.
  task automatic start_up;
    begin
      test_mode = 1'b1;
      #1;
      rst_n = 1'b0;
      presetn = 1'b0;
      #100;
      test_mode = 1'b0;
      #100;
      presetn = 1'b1;
      #100;
      rst_n = 1'b1;
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      wait_status(STATUS_SWEEP_BUSY, 1'b0, 50);
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
    end
  endtask

  // a further case in the same run, from a fresh start
  task automatic start_case(input string name);
    begin
      load_case(name);
      clear_matches();
      tag_drops_added = 0;
      start_up();
      apply_config();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
    end
  endtask

  task automatic run_case(input string name);
    begin
      load_case(name);
      start_up();
      apply_config();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      drive_samples(0, sample_count);
      wait_packets(expected_count, 200);
    end
  endtask

  task automatic check_counter(input [11:0] addr, input integer value, input string what);
    reg [31:0] data;
    begin
      apb_read(addr, data);
      if (data[15:0] != value[15:0])
        fail($sformatf("%s is %0d, expected %0d", what, data[15:0], value));
    end
  endtask

  // samples with a tag from 24 to 31 that the bench added to a case count in TAG_DROPS on top of the model's
  integer tag_drops_added = 0;

  // the counters the model gives for the case, read once the stream has drained
  task automatic check_registers;
    integer index;
    reg [31:0] data;
    reg [31:0] wanted;
    begin
      if (expected_register_count == 0)
        fail("the case has no expected register values");
      for (index = 0; index < expected_register_count; index = index + 1) begin
        apb_read(expected_registers[index][43:32], data);
        wanted = expected_registers[index][31:0];
        if (expected_registers[index][43:32] == REG_TAG_DROPS)
          wanted = wanted + tag_drops_added;
        if (data !== wanted)
          fail($sformatf("register %h reads %h, expected %h", expected_registers[index][43:32], data, wanted));
      end
    end
  endtask

  // tasks of the reset tests
  task automatic drive_invalid_tags(input integer count);
    integer taken;
    begin
      taken = 0;
      @(posedge sample_clk);
      smp_valid <= 1'b1;
      smp_tag <= 5'd24;
      smp_i <= 8'h40;
      smp_q <= 8'hC0;
      while (taken < count) begin
        @(posedge sample_clk);
        if (smp_valid && smp_ready) begin
          taken = taken + 1;
          smp_tag <= 5'd24 + taken[2:0];
          if (taken == count)
            smp_valid <= 1'b0;
        end
      end
      tag_drops_added = tag_drops_added + count;
    end
  endtask

  // PLL controls are written under CORE_HOLD, and the PLL locks again before the core runs
  task automatic set_pll(input [31:0] value);
    begin
      apb_write(REG_CTRL, 32'h1);
      apb_write(REG_PLL, value);
      apb_write(REG_CTRL, 32'h0);
      wait_status(STATUS_LOCK, 1'b1, 50);
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      wait_status(STATUS_SWEEP_BUSY, 1'b0, 50);
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      apb_write(REG_STATUS, 32'h6);
    end
  endtask

  // The pass that a core reset cuts is retired and the first sample of the next pass waits on smp_valid
  // through the reset, so it is taken in the first cycle in which smp_ready is high again.
  bit  watch_ready = 1'b0;
  real ready_ns = 0.0;
  real cause_end_ns = 0.0;

  always @(posedge sample_clk)
    if (watch_ready && smp_ready === 1'b1) begin
      ready_ns = $realtime;
      watch_ready = 1'b0;
    end

  task automatic offer_next_pass;
    begin
      if (smp_ready !== 1'b0)
        fail("smp_ready is high during a core reset");
      $display("%0d packets of the cut pass, not judged, %0d cut on the stream", packets_unchecked, packets_cut);
      clear_matches();
      checking = 1'b1;
      tag_drops_added = 0;
      pass_number = pass_number + 1;
      smp_valid <= 1'b1;
      smp_tag <= samples[0][20:16];
      smp_i <= samples[0][15:8];
      smp_q <= samples[0][7:0];
      pass_first_ns = 0.0;
      watch_ready = 1'b1;
      fork
        drive_samples(0, sample_count);
      join_none
    end
  endtask

  task automatic check_first_sample(input string what, input real start);
    begin
      while (watch_ready && $realtime - start < 5000.0)
        #10;
      #1;
      if (watch_ready)
        fail({"smp_ready was still low 5 us after the end of ", what});
      else if (pass_first_ns != ready_ns)
        fail({"the sample offered through ", what, " was not taken in the first cycle of smp_ready"});
      else
        $display("first sample after %s taken %0.1f ns after the bench ended it", what, ready_ns - start);
    end
  endtask

  // a packet partly out on the stream, held there by m_axis_tready
  task automatic stall_in_packet;
    begin
      wait (driving == 1'b1);
      wait (received_length == 1 || driving == 1'b0);
      if (received_length != 1)
        fail("no packet reached the stream before the pass ended");
      @(negedge stream_clk);
      m_axis_tready = 1'b0;
    end
  endtask

  // outputs while the core domain is in reset
  task automatic check_core_outputs(input string what);
    begin
      if (smp_ready !== 1'b0)
        fail({"smp_ready is high during ", what});
      if (m_axis_tvalid !== 1'b0)
        fail({"m_axis_tvalid is high during ", what});
      if (stream_reset_n !== 1'b0)
        fail({"stream_reset_n is high during ", what});
    end
  endtask

  // the first entry of the case's table, which the sweep after a core reset must have cleared
  task automatic check_table_cleared(input string what);
    integer index;
    begin
      wait_status(STATUS_SWEEP_BUSY, 1'b0, 50);
      for (index = 0; index + 1 < config_count; index = index + 1)
        if (config_writes[index][43:32] == REG_AA_INDEX && config_writes[index + 1][43:32] == REG_AA_DATA) begin
          apb_write(REG_AA_INDEX, config_writes[index][31:0]);
          apb_expect(REG_AA_DATA, 32'hFFFFFFFF, 32'h0, {"AA entry after ", what});
          index = config_count;
        end
    end
  endtask

  // the judged pass after a core reset, decoded from the reset state with the configuration resent
  task automatic finish_pass(input string what);
    begin
      wait (driving == 1'b0);
      wait_packets(expected_count, 200);
      check_registers();
      if (packets_received != packets_matched)
        fail({"a packet after ", what, " differs from the model"});
    end
  endtask

  // tests
  task automatic test_workload;
    real rate;
    begin
      run_case("workload");
      rate = sent * 1000.0 / (last_transfer_ns - first_transfer_ns + 2.0 * core_period_ns);
      $display("FIGURE sample_rate_msps %0.3f", rate);
      // the offered rate is exactly 96 Msps, so only a lost cycle may lower it
      if (rate < 95.9995)
        fail($sformatf("sample rate %0.3f Msps is below 96", rate));
      if (invalid_tags_sent == 0)
        fail("the workload sent no invalid tag");
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model");
    end
  endtask

  task automatic test_stalls;
    begin
      stall_percent = 30;
      run_case("workload");
      check_registers();
    end
  endtask

  task automatic test_contention;
    begin
      run_case("contention");
      check_registers();

      // every channel ends its 802.15.4 packet in the same sample, round after round, at the nominal rate
      rule = "smp_ready held high at the nominal rate while packets end together";
      start_case("aligned");
      ready_low_cycles = 0;
      watch_intake = 1'b1;
      drive_samples(0, sample_count);
      watch_intake = 1'b0;
      if (ready_low_cycles != 0)
        fail($sformatf("smp_ready was low in %0d cycles, first at %0t", ready_low_cycles, ready_low_first_ns));
      wait_packets(expected_count, 200);
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model");
      rule = "";
    end
  endtask

  // Every detection of the case comes from a hypothesis, which must also set the slot's own correction.
  // Before the judged pass, rst_n lands at a different point of each configuration resend, after which the
  // pass must give every packet.
  task automatic test_acquisition;
    reg [31:0] data;
    bit        error;
    integer    attempt;
    begin
      load_case("acquisition");
      start_up();
      apply_config();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);

      // a core read that rst_n overtakes before the core domain answers
      fork
        apb_access(1'b0, REG_TAG_DROPS, 32'd0, data, error);
        begin
          repeat (3) @(posedge pclk);
          rst_n = 1'b0;
        end
      join
      if (!error || data !== 32'd0)
        fail("TAG_DROPS read cut by rst_n did not give pslverr and 0");

      // the reference and core domains are both in reset
      apb_access(1'b0, REG_PLL, 32'd0, data, error);
      if (!error || data !== 32'd0)
        fail("PLL read during rst_n did not give pslverr and 0");
      apb_access(1'b0, REG_TAG_DROPS, 32'd0, data, error);
      if (!error)
        fail("TAG_DROPS read during rst_n gave no pslverr");
      rst_n = 1'b1;

      // a PLL read that rst_n meets in its handshake either completes or is refused
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      fork
        apb_access(1'b0, REG_PLL, 32'd0, data, error);
        begin
          repeat (3) @(posedge pclk);
          rst_n = 1'b0;
          #30;
          rst_n = 1'b1;
        end
      join
      if (error ? data !== 32'd0 : data[7:0] !== 8'h31)
        fail($sformatf("PLL read cut by rst_n gave %h, pslverr %0b", data, error));

      // rst_n at a later point of each resend
      for (attempt = 0; attempt < 16; attempt = attempt + 1) begin
        wait (stream_reset_n === 1'b1);
        #(150 + 53 * attempt);
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
      end
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      wait_status(STATUS_SWEEP_BUSY, 1'b0, 50);
      reload_table();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);

      // offered faster than the partitions take it, so that the input stage holds samples back
      full_rate = 1'b1;
      drive_samples(0, sample_count);
      wait_packets(expected_count, 200);
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model");

      // one channel alone at one transfer a cycle, so that its slot starts a sample in every period
      rule = "one slot sampled in consecutive periods";
      start_case("single");
      full_rate = 1'b1;
      drive_samples(0, sample_count);
      wait_packets(expected_count, 200);
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model");
      rule = "";
    end
  endtask

  // exact ties between 802.15.4 tests, decided for the lower symbol
  task automatic test_decisions;
    begin
      run_case("decisions");
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model");

      // an 802.15.4 packet found again on the last of its 18 preamble symbols, at 2048 units a sample
      rule = "802.15.4 offset of a packet found on its last preamble symbol";
      start_case("preamble");
      if (expected_count != 1 || expected_words[1][15:0] !== 16'd2048)
        fail($sformatf("the case gives offset %0d, not the 2048 units it was sent at", $signed(expected_words[1][15:0])));
      drive_samples(0, sample_count);
      wait_packets(expected_count, 200);
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model");

      // three LE Coded packets on partition 3 whose block 2 arrives at 2 dB, most with CRC errors
      rule = "LE Coded block 2 decoded at low signal-to-noise ratio";
      start_case("noisy");
      if (expected_count != 3)
        fail($sformatf("the case gives %0d packets, not the three it sends", expected_count));
      drive_samples(0, sample_count);
      wait_packets(expected_count, 200);
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model");
      rule = "";
    end
  endtask

  // the stream stays stalled until the last sample is in, as the model assumes
  task automatic test_overflow;
    begin
      load_case("overflow");
      start_up();
      apply_config();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      // tready moves on the falling edge so that the design and the sink see the same cycles
      @(negedge stream_clk);
      m_axis_tready = 1'b0;
      drive_samples(0, sample_count);
      @(negedge stream_clk);
      m_axis_tready = 1'b1;
      wait_packets(expected_count, 200);
      #20000;
      if (packets_received != packets_matched)
        fail("a delivered packet differs from the model");
      check_registers();
    end
  endtask

  // rst_n alone, with the divider at 4 so that the return of the PLL controls to their reset values shows
  task automatic test_reset_core;
    reg [31:0] data;
    reg [31:0] correction;
    bit        error;
    begin
      load_case("short");
      start_up();
      set_pll(32'h0000_0041);
      apply_config();
      apb_write(REG_CHAN_CFG + 12'd4 * 12'd23, 32'h0000_00C5);
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      checking = 1'b0;
      drive_invalid_tags(3);
      fork
        drive_samples(0, sample_count);
      join_none
      wait (sent >= sample_count / 8);
      check_counter(REG_TAG_DROPS, 3, "TAG_DROPS before rst_n");
      apb_read(REG_FC, correction);
      if (correction[15:0] == 16'd0)
        fail("FC is 0 before rst_n, so its clearing cannot be seen");

      // reset in mid-traffic
      rst_n = 1'b0;
      #50;
      check_core_outputs("rst_n");
      offer_next_pass();
      #250;

      // a register access in the first cycle after the reset ends
      @(posedge pclk);
      rst_n = 1'b1;
      cause_end_ns = $realtime;
      apb_access(1'b0, REG_CHAN_CFG + 12'd4 * 12'd23, 32'd0, data, error);
      if (error || data[7:0] !== 8'hC5)
        fail($sformatf("CHAN_CFG read right after rst_n gave %h, pslverr %0b", data, error));
      check_first_sample("rst_n", cause_end_ns);

      // a core register in the first cycle after the core is seen out of reset
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      apb_access(1'b0, REG_TAG_DROPS, 32'd0, data, error);
      if (error || data[15:0] !== 16'd0)
        fail($sformatf("TAG_DROPS read right after the core reset gave %h, pslverr %0b", data, error));
      apb_expect(REG_FC, 32'hFFFF, 32'h0, "FC cleared by rst_n");
      apb_expect(REG_PKT_COUNT, 32'hFFFF, 32'h0, "PKT_COUNT cleared by rst_n");
      apb_expect(REG_PLL, 32'hF3, 32'h31, "PLL controls back to their reset values after rst_n");
      apb_expect(REG_STATUS, 32'h6, 32'h6, "CORE_RESET, and LOCK_LOST from the divider's return to 3");
      apb_write(REG_STATUS, 32'h6);

      // the table was cleared, so software loads it again
      check_table_cleared("rst_n");
      reload_table();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      finish_pass("rst_n");
    end
  endtask

  task automatic test_reset_apb;
    reg [31:0] data;
    bit        error;
    integer    spare;
    integer    delay;
    integer    first_sent;
    begin
      load_case("short");
      start_up();
      set_pll(32'h0000_0041);
      apply_config();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      drive_invalid_tags(3);
      spare = 1023;
      while (index_used(spare[9:0]))
        spare = spare - 1;
      fork
        drive_samples(0, sample_count);
        begin
          wait (sent >= sample_count / 3);
          apb_write(REG_TRACK, 32'h0000_0000);
          apb_write(REG_CHAN_CFG + 12'd4 * 12'd23, 32'h0000_0000);
          apb_write(REG_AA_INDEX, spare);
          // presetn in the middle of an AA_DATA write, which must land whole or not at all
          delay = 2 + ($urandom % 4);
          fork
            apb_access(1'b1, REG_AA_DATA, 32'h5A5A_A5A5, data, error);
            begin
              repeat (delay) @(posedge pclk);
              presetn = 1'b0;
            end
          join
          #200;
          if (s_apb_pready !== 1'b0)
            fail("s_apb_pready is high during presetn");
          @(posedge pclk);
          presetn = 1'b1;
          // an access to the core domain in the first cycle after the reset ends, which must wait for the
          // acknowledge of the cut write to fall, then the identification
          apb_access(1'b0, REG_TAG_DROPS, 32'd0, data, error);
          if (error || data[15:0] !== 16'd3)
            fail($sformatf("TAG_DROPS read in the first cycle after presetn gave %h, pslverr %0b", data, error));
          apb_access(1'b0, REG_ID, 32'd0, data, error);
          if (error || data !== 32'h44454D31)
            fail($sformatf("ID read after presetn gave %h", data));
          apb_expect(REG_TRACK, 32'hFFF, 32'h801, "TRACK back to reset value");
          apb_expect(REG_CHAN_CFG + 12'd4 * 12'd23, 32'hFF, 32'hC0, "CHAN_CFG back to reset value");
          apb_expect(REG_STATUS, 32'h7, 32'h1, "sticky bits cleared, CORE_RESET not set and lock kept by presetn");
          apb_expect(REG_PLL, 32'hF3, 32'h41, "PLL controls unchanged by presetn");
          apb_expect(REG_AA_INDEX, 32'h3FF, 32'h0, "AA_INDEX back to reset value");
          apb_write(REG_AA_INDEX, spare);
          apb_read(REG_AA_DATA, data);
          if (data !== 32'h0 && data !== 32'h5A5A_A5A5)
            fail($sformatf("AA entry written across presetn reads %h", data));
          apb_write(REG_AA_INDEX, 32'h0);
          if (!index_used(10'd0))
            apb_expect(REG_AA_DATA, 32'hFFFFFFFF, 32'h0, "AA entry 0 untouched by the cut write");
          // software restores its configuration, the table needs nothing
          apply_settings();
        end
      join
      wait_packets(expected_count, 200);
      apb_expect(REG_STATUS, 32'h7, 32'h1, "no lock lost or core reset after presetn");
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model after presetn");

      // THRESH_SOFT written during LE preamble tests, CRC_INIT during block 2, and presetn during block 2 of
      // packets that started with the written CRC_INIT
      rule = "a packet in progress keeps the configuration it started with";
      start_case("inflight");
      load_events("inflight");
      first_sent = sent;
      fork
        drive_samples(0, sample_count);
        drive_events(first_sent);
      join
      wait_packets(expected_count, 200);
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model");
      rule = "";
    end
  endtask

  function automatic bit index_used(input [9:0] index);
    integer entry;
    begin
      index_used = 1'b0;
      for (entry = 0; entry < config_count; entry = entry + 1)
        if (config_writes[entry][43:32] == REG_AA_INDEX && config_writes[entry][9:0] == index)
          index_used = 1'b1;
    end
  endfunction

  task automatic test_table;
    reg [31:0] data;
    bit        error;
    integer    index;
    integer    way;
    reg [31:0] address;
    reg [7:0]  bucket;
    begin
      load_case("short");
      start_up();
      apply_config();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      // read back every entry the case wrote
      for (index = 0; index + 1 < config_count; index = index + 1)
        if (config_writes[index][43:32] == REG_AA_INDEX && config_writes[index + 1][43:32] == REG_AA_DATA) begin
          apb_write(REG_AA_INDEX, config_writes[index][31:0]);
          apb_expect(REG_AA_DATA, 32'hFFFFFFFF, config_writes[index + 1][31:0], "AA_DATA read-back");
        end
      // writes to the other ways of each bucket while the packets are looked up
      fork
        drive_samples(0, sample_count);
        begin
          while (driving || sent == 0) begin
            for (index = 0; index + 1 < config_count; index = index + 1)
              if (config_writes[index][43:32] == REG_AA_INDEX) begin
                address = config_writes[index + 1][31:0];
                bucket = address[7:0] ^ address[15:8] ^ address[23:16] ^ address[31:24];
                for (way = 0; way < 4; way = way + 1)
                  if (!index_used({bucket, way[1:0]})) begin
                    apb_write(REG_AA_INDEX, {22'd0, bucket, way[1:0]});
                    apb_write(REG_AA_DATA, address ^ 32'h0100_0000 ^ way);
                  end
              end
          end
        end
      join
      wait_packets(expected_count, 200);
      // the sweep after a core reset clears the table
      apb_write(REG_CTRL, 32'h1);
      apb_write(REG_CTRL, 32'h0);
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      wait_status(STATUS_SWEEP_BUSY, 1'b0, 50);
      for (index = 0; index < config_count; index = index + 1)
        if (config_writes[index][43:32] == REG_AA_INDEX) begin
          apb_write(REG_AA_INDEX, config_writes[index][31:0]);
          apb_expect(REG_AA_DATA, 32'hFFFFFFFF, 32'h0, "entry after the sweep");
        end

      // ten LE Coded packets, two of them with a bad CI, one of which has its address in the table
      rule = "lookup of an LE packet with a bad CI";
      start_case("lookup");
      if (expected_count != 5)
        fail($sformatf("the case gives %0d packets, not the five that pass", expected_count));
      full_rate = 1'b1;
      drive_samples(0, sample_count);
      wait_packets(expected_count, 200);
      #20000;
      check_counter(REG_LOOKUP_MISSES, 4, "LOOKUP_MISSES after four addresses missing from the table");
      check_registers();
      if (packets_received != packets_matched)
        fail("a packet differs from the model, or a packet with a bad CI was emitted");
      rule = "";
    end
  endtask

  // CTRL.CORE_HOLD alone in mid-packet, with the divider at 4 so that unchanged PLL controls show
  task automatic test_reset_hold;
    reg [31:0] data;
    reg [31:0] correction;
    bit        error;
    integer    spare;
    begin
      load_case("short");
      start_up();
      set_pll(32'h0000_0041);
      apply_config();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      spare = 1023;
      while (index_used(spare[9:0]))
        spare = spare - 1;
      checking = 1'b0;
      drive_invalid_tags(3);
      fork
        drive_samples(0, sample_count);
      join_none
      stall_in_packet();
      check_counter(REG_TAG_DROPS, 3, "TAG_DROPS before CORE_HOLD");
      apb_read(REG_PKT_COUNT, data);
      if (data[15:0] == 16'd0)
        fail("PKT_COUNT is 0 with a packet on the stream");
      apb_read(REG_FC, correction);
      if (correction[15:0] == 16'd0)
        fail("FC is 0 before CORE_HOLD, so its clearing cannot be seen");

      // hold in the middle of a packet
      apb_write(REG_CTRL, 32'h1);
      #200;
      check_core_outputs("CORE_HOLD");
      if (packets_cut != 1)
        fail("the packet on the stream was not cut by CORE_HOLD");
      @(negedge stream_clk);
      m_axis_tready = 1'b1;
      apb_access(1'b0, REG_PKT_COUNT, 32'd0, data, error);
      if (!error)
        fail("PKT_COUNT read with the core held gave no pslverr");
      apb_expect(REG_PLL, 32'hF3, 32'h41, "PLL controls unchanged by CORE_HOLD");
      apb_write(REG_AA_INDEX, spare);
      offer_next_pass();

      // the core is still in reset in the first cycle after the hold is cleared, so a table write is refused
      apb_write(REG_CTRL, 32'h0);
      cause_end_ns = $realtime;
      apb_access(1'b1, REG_AA_DATA, 32'h5A5A_A5A5, data, error);
      if (!error)
        fail("AA_DATA write in the first cycle after CORE_HOLD was cleared gave no pslverr");
      check_first_sample("CORE_HOLD", cause_end_ns);

      // a core register in the first cycle after the core is seen out of reset
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      apb_access(1'b0, REG_PKT_COUNT, 32'd0, data, error);
      if (error || data[15:0] !== 16'd0)
        fail($sformatf("PKT_COUNT read right after CORE_HOLD gave %h, pslverr %0b", data, error));
      apb_expect(REG_TAG_DROPS, 32'hFFFF, 32'h0, "TAG_DROPS cleared by CORE_HOLD");
      apb_expect(REG_FC, 32'hFFFF, 32'h0, "FC cleared by CORE_HOLD");
      apb_expect(REG_STATUS, 32'h7, 32'h5, "CORE_RESET set, lock kept and no LOCK_LOST after CORE_HOLD");
      apb_expect(REG_PLL, 32'hF3, 32'h41, "PLL controls after CORE_HOLD");
      apb_write(REG_STATUS, 32'h4);
      wait_status(STATUS_SWEEP_BUSY, 1'b0, 50);
      apb_write(REG_AA_INDEX, spare);
      apb_expect(REG_AA_DATA, 32'hFFFFFFFF, 32'h0, "AA entry of the refused write");
      check_table_cleared("CORE_HOLD");
      reload_table();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      finish_pass("CORE_HOLD");
    end
  endtask

  task automatic test_pll;
    reg [31:0] data;
    reg [31:0] correction;
    bit        error;
    begin
      load_case("short");
      start_up();
      apply_config();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      // refused while the core runs
      apb_access(1'b1, REG_PLL, 32'h0000_0041, data, error);
      if (!error)
        fail("PLL write with the core running gave no pslverr");
      apb_expect(REG_PLL, 32'hF3, 32'h31, "PLL unchanged after a refused write");

      // hold the core in mid-traffic, change the divider there and back, then to 4 for the loss of lock
      checking = 1'b0;
      fork
        drive_samples(0, sample_count);
      join_none
      #20000;
      apb_write(REG_CTRL, 32'h1);
      #100;
      if (stream_reset_n !== 1'b0)
        fail("stream_reset_n is high while CORE_HOLD holds the core");
      if (smp_ready !== 1'b0)
        fail("smp_ready is high while the core is held");
      apb_access(1'b0, REG_FC, 32'd0, data, error);
      if (!error)
        fail("core register read while the core is held gave no pslverr");
      apb_write(REG_PLL, 32'h0000_0041);
      apb_expect(REG_PLL, 32'hF3, 32'h41, "PLL after a write under CORE_HOLD");
      apb_write(REG_PLL, 32'h0000_0031);
      apb_expect(REG_PLL, 32'hF3, 32'h31, "PLL restored");
      apb_write(REG_PLL, 32'h0000_0041);
      apb_write(REG_CTRL, 32'h0);
      wait_status(STATUS_LOCK, 1'b1, 50);
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      wait_status(STATUS_SWEEP_BUSY, 1'b0, 50);
      reload_table();
      apb_write(REG_STATUS, 32'h6);
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);

      // loss of lock alone, with a packet partly out on the stream
      stall_in_packet();
      apb_read(REG_PKT_COUNT, data);
      if (data[15:0] == 16'd0)
        fail("PKT_COUNT is 0 with a packet on the stream");
      apb_read(REG_FC, correction);
      if (correction[15:0] == 16'd0)
        fail("FC is 0 before the loss of lock, so its clearing cannot be seen");
      // Icarus, which runs the bench only on the bad cases, cannot write a package's variable
`ifndef __ICARUS__
      pll_test_pkg::unlock_request = 1'b1;
`endif
      #2000;
      check_core_outputs("the loss of lock");
      if (packets_cut != 1)
        fail("the packet on the stream was not cut by the loss of lock");
      m_axis_tready = 1'b1;
      apb_access(1'b0, REG_PKT_COUNT, 32'd0, data, error);
      if (!error)
        fail("core register read without lock gave no pslverr");
      apb_expect(REG_PLL, 32'hF3, 32'h41, "PLL controls unchanged by the loss of lock");
      offer_next_pass();
`ifndef __ICARUS__
      pll_test_pkg::unlock_request = 1'b0;
`endif
      check_first_sample("the loss of lock", $realtime);

      // a core register in the first cycle after the core is seen out of reset
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      apb_access(1'b0, REG_PKT_COUNT, 32'd0, data, error);
      if (error || data[15:0] !== 16'd0)
        fail($sformatf("PKT_COUNT read right after lock returned gave %h, pslverr %0b", data, error));
      apb_expect(REG_FC, 32'hFFFF, 32'h0, "FC cleared by the loss of lock");
      apb_expect(REG_STATUS, 32'h7, 32'h7, "LOCK, LOCK_LOST and CORE_RESET after the loss of lock");
      apb_expect(REG_PLL, 32'hF3, 32'h41, "PLL controls after the loss of lock");
      apb_write(REG_STATUS, 32'h2);
      apb_expect(REG_STATUS, 32'h6, 32'h4, "LOCK_LOST cleared by writing 1, CORE_RESET kept");
      check_table_cleared("the loss of lock");
      reload_table();
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      finish_pass("the loss of lock");
    end
  endtask

  task automatic test_registers;
    reg [31:0] data;
    bit        error;
    integer    channel;
    integer    reset_cycles [3] = '{2, 13, 31};
    begin
      start_up();
      apb_expect(REG_ID, 32'hFFFFFFFF, 32'h44454D31, "ID");
      apb_expect(REG_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL reset value");
      apb_expect(REG_PLL, 32'hFFFFFFFF, 32'h31, "PLL reset value");
      apb_expect(REG_TRACK, 32'hFFFFFFFF, 32'h801, "TRACK reset value");
      apb_expect(REG_FC, 32'hFFFF0000, 32'h0, "FC upper bits");
      apb_expect(REG_TAG_DROPS, 32'hFFFFFFFF, 32'h0, "TAG_DROPS reset value");
      apb_expect(REG_PKT_DROPS, 32'hFFFFFFFF, 32'h0, "PKT_DROPS reset value");
      apb_expect(REG_PKT_COUNT, 32'hFFFFFFFF, 32'h0, "PKT_COUNT reset value");
      apb_expect(REG_LOOKUP_MISSES, 32'hFFFFFFFF, 32'h0, "LOOKUP_MISSES reset value");
      apb_expect(REG_THRESH_SOFT, 32'hFFFFFFFF, 32'h00780050, "THRESH_SOFT reset value");
      apb_expect(REG_THRESH_HARD, 32'hFFFFFFFF, 32'h001A001C, "THRESH_HARD reset value");
      apb_expect(REG_CRC_INIT, 32'hFFFFFFFF, 32'h00555555, "CRC_INIT reset value");
      apb_expect(REG_AA_INDEX, 32'hFFFFFFFF, 32'h0, "AA_INDEX reset value");
      apb_expect(REG_AA_DATA, 32'hFFFFFFFF, 32'h0, "AA_DATA after the sweep");
      for (channel = 0; channel < 24; channel = channel + 1)
        apb_expect(REG_CHAN_CFG + 4 * channel, 32'hFFFFFFFF, 32'hC0, "CHAN_CFG reset value");
      apb_expect(REG_STATUS, 32'h3D, 32'h25, "STATUS after start-up");

      // read and write, reserved bits
      apb_write(REG_THRESH_SOFT, 32'hFFFFFFFF);
      apb_expect(REG_THRESH_SOFT, 32'hFFFFFFFF, 32'h03FF03FF, "THRESH_SOFT fields");
      apb_write(REG_THRESH_HARD, 32'hFFFFFFFF);
      apb_expect(REG_THRESH_HARD, 32'hFFFFFFFF, 32'h003F003F, "THRESH_HARD fields");
      apb_write(REG_CRC_INIT, 32'hFFFFFFFF);
      apb_expect(REG_CRC_INIT, 32'hFFFFFFFF, 32'h00FFFFFF, "CRC_INIT fields");
      apb_write(REG_TRACK, 32'hFFFFFFFF);
      apb_expect(REG_TRACK, 32'hFFFFFFFF, 32'h00000F01, "TRACK fields");
      apb_write(REG_AA_INDEX, 32'hFFFFFFFF);
      apb_expect(REG_AA_INDEX, 32'hFFFFFFFF, 32'h000003FF, "AA_INDEX fields");
      apb_write(REG_CHAN_CFG + 12'd20, 32'hFFFFFFFF);
      apb_expect(REG_CHAN_CFG + 12'd20, 32'hFFFFFFFF, 32'h000000FF, "CHAN_CFG fields");
      apb_write(REG_AA_DATA, 32'hA5A5_5A5A);
      apb_expect(REG_AA_DATA, 32'hFFFFFFFF, 32'hA5A5_5A5A, "AA_DATA write and read");
      apb_write(REG_AA_INDEX, 32'h0);
      apb_expect(REG_AA_DATA, 32'hFFFFFFFF, 32'h0, "AA_DATA of another entry");

      // read-only registers ignore writes
      apb_write(REG_ID, 32'h0);
      apb_expect(REG_ID, 32'hFFFFFFFF, 32'h44454D31, "ID after a write");

      // unmapped addresses
      apb_access(1'b0, 12'h050, 32'd0, data, error);
      if (!error || data !== 32'd0)
        fail("unmapped read did not give pslverr and 0");
      apb_access(1'b1, 12'hFFC, 32'h1234, data, error);
      if (!error)
        fail("unmapped write did not give pslverr");

      // core registers while the core is held in reset
      apb_write(REG_CTRL, 32'h1);
      #200;
      apb_expect(REG_STATUS, 32'h20, 32'h0, "CORE_READY low while held");
      apb_access(1'b0, REG_PKT_COUNT, 32'd0, data, error);
      if (!error)
        fail("PKT_COUNT read with the core held gave no pslverr");
      apb_access(1'b1, REG_AA_DATA, 32'h1, data, error);
      if (!error)
        fail("AA_DATA write with the core held gave no pslverr");
      // configuration written while held is sent once the core runs
      apb_write(REG_THRESH_SOFT, 32'h00780050);
      apb_write(REG_CTRL, 32'h0);
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      apb_expect(REG_STATUS, 32'h4, 32'h4, "CORE_RESET after the hold");
      apb_write(REG_STATUS, 32'h4);
      apb_expect(REG_STATUS, 32'h4, 32'h0, "CORE_RESET cleared by writing 1");
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);

      // presetn alone leaves the PLL locked, so LOCK reads 1 in the first access after it
      rule = "STATUS.LOCK in the first cycle after presetn";
      // low for 30, 250 and 610 ns, from a falling edge of pclk to a rising one
      foreach (reset_cycles[attempt]) begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (reset_cycles[attempt]) @(posedge pclk);
        presetn = 1'b1;
        apb_access(1'b0, REG_STATUS, 32'd0, data, error);
        if (error || (data & 32'h2F) !== 32'h21)
          fail($sformatf("STATUS read in the first cycle after %0d ns of presetn gave %h, pslverr %0b, expected LOCK and CORE_READY alone under mask 2f",
                         20 * reset_cycles[attempt] - 10, data, error));
        apb_expect(REG_STATUS, 32'h2F, 32'h21, "STATUS in the second access after presetn");
        wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      end

      // SWEEP_BUSY is live too: 1 while the core is held, and presetn releases the hold into a table sweep
      rule = "STATUS.SWEEP_BUSY in the first cycle after presetn";
      apb_write(REG_CTRL, 32'h1);
      #200;
      apb_expect(REG_STATUS, 32'h8, 32'h8, "SWEEP_BUSY while the core is held");
      @(negedge pclk);
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      presetn = 1'b1;
      apb_access(1'b0, REG_STATUS, 32'd0, data, error);
      if (error || data[STATUS_SWEEP_BUSY] !== 1'b1)
        fail($sformatf("STATUS read in the first cycle after presetn during the sweep gave %h, pslverr %0b, expected SWEEP_BUSY", data, error));
      wait_status(STATUS_CORE_READY, 1'b1, 50);
      wait_status(STATUS_SWEEP_BUSY, 1'b0, 50);
      wait_status(STATUS_CONFIG_BUSY, 1'b0, 50);
      rule = "";
    end
  endtask

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // the reference stays at 25 ns, since the PLL makes the core clock from it and a period given for the
    // partition's clock or the reference is met either way
    if ($value$plusargs("cases=%s", case_folder))
      $display("cases from %s", case_folder);
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("period_ns %0.3f given, reference kept at 25 ns", period_ns);
    $display("test %s", test_name);
    if (test_name == "workload")
      test_workload();
    else if (test_name == "stalls")
      test_stalls();
    else if (test_name == "contention")
      test_contention();
    else if (test_name == "acquisition")
      test_acquisition();
    else if (test_name == "decisions")
      test_decisions();
    else if (test_name == "overflow")
      test_overflow();
    else if (test_name == "reset_core")
      test_reset_core();
    else if (test_name == "reset_apb")
      test_reset_apb();
    else if (test_name == "table")
      test_table();
    else if (test_name == "pll")
      test_pll();
    else if (test_name == "reset_hold")
      test_reset_hold();
    else if (test_name == "registers")
      test_registers();
    else
      fail({"no test named ", test_name});
    #1000;
    if (offsets_exact + offsets_in_set + offsets_outside + offsets_failed > 0)
      $display("offsets: %0d exact, %0d in their set, %0d outside their set within %0d units (largest %0d), %0d failed, tracker %0s",
               offsets_exact, offsets_in_set, offsets_outside, OFFSET_FEEDBACK_BOUND, offsets_outside_largest,
               offsets_failed, tracker_on ? "on" : "off");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
