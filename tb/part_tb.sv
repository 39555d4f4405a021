`timescale 1ns/1ps

module part_tb;

  localparam [1:0] PART = 2'd1;

  localparam integer MAX_SAMPLES = 32768;
  localparam integer MAX_CONFIG  = 256;
  localparam integer MAX_WORDS   = 1024;
  localparam integer MAX_PACKETS = 16;
  localparam integer MAX_BEATS   = 1024;
  localparam integer MAX_TABLE   = 64;
  localparam integer MAX_DOWN    = 64;
  localparam integer MAX_LOOKUPS = 16;

  localparam [1:0] TYPE_ESTIMATE = 2'd0;
  localparam [1:0] TYPE_LOOKUP   = 2'd1;
  localparam [1:0] TYPE_DATA     = 2'd2;
  localparam [1:0] TYPE_END      = 2'd3;

  localparam [1:0] DOWN_RESPONSE = 2'd0;
  localparam [1:0] DOWN_ADDRESS  = 2'd1;
  localparam [1:0] DOWN_DATA     = 2'd2;

  // clock and reset
  real half_period_ns = 4.1665;
  reg  clk = 1'b0;
  reg  rst_n = 1'b1;

  always #(half_period_ns) clk = ~clk;

  // dut ports
  reg         smp_valid = 1'b0;
  reg  [1:0]  smp_part = 2'd0;
  reg  [2:0]  smp_slot = 3'd0;
  reg  [7:0]  smp_i = 8'd0;
  reg  [7:0]  smp_q = 8'd0;
  wire        smp_credit;
  reg         fc_valid = 1'b0;
  reg  [15:0] fc_value = 16'd0;
  wire        up_valid;
  wire [1:0]  up_type;
  wire [2:0]  up_slot;
  wire [15:0] up_data;
  wire        up_last;
  reg         up_credit = 1'b0;
  reg         dn_valid = 1'b0;
  reg  [1:0]  dn_type = 2'd0;
  reg  [1:0]  dn_part = 2'd0;
  reg  [2:0]  dn_slot = 3'd0;
  reg  [15:0] dn_data = 16'd0;
  wire [1:0]  scan_out;

  demod_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .part_id    (PART),
    .smp_valid  (smp_valid),
    .smp_part   (smp_part),
    .smp_slot   (smp_slot),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_credit (smp_credit),
    .fc_valid   (fc_valid),
    .fc_value   (fc_value),
    .up_valid   (up_valid),
    .up_type    (up_type),
    .up_slot    (up_slot),
    .up_data    (up_data),
    .up_last    (up_last),
    .up_credit  (up_credit),
    .dn_valid   (dn_valid),
    .dn_type    (dn_type),
    .dn_part    (dn_part),
    .dn_slot    (dn_slot),
    .dn_data    (dn_data)
  );

  integer errors = 0;
  integer cycle = 0;
  integer cycle_limit = 400000;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // case files
  string     case_name = "part_credit";
  reg [23:0] samples [0:MAX_SAMPLES-1];
  reg [47:0] config_writes [0:MAX_CONFIG-1];
  reg [39:0] expected_words [0:MAX_WORDS-1];
  integer    sample_count = 0;

  // access-address table as the top would hold it
  reg [31:0] table_address [0:MAX_TABLE-1];
  reg [9:0]  table_index [0:MAX_TABLE-1];
  integer    table_count = 0;

  // access address of each LE packet, {slot, address}, in the order of each slot's packets
  reg [35:0] lookup_words [0:6*MAX_LOOKUPS-1];
  reg [31:0] lookup_expected [0:5][0:MAX_LOOKUPS-1];
  integer    lookup_expected_count [0:5];
  integer    lookup_next [0:5];
  integer    lookups_expected = 0;

  // down-bus configuration beats, {type, part, slot, data}
  reg [22:0] down_beats [0:MAX_DOWN-1];
  integer    down_count = 0;

  task automatic add_down(input [1:0] part, input [2:0] slot, input [7:0] address, input [15:0] value);
    begin
      down_beats[down_count] = {DOWN_ADDRESS, part, slot, 8'd0, address};
      down_beats[down_count + 1] = {DOWN_DATA, part, slot, value};
      down_count = down_count + 2;
    end
  endtask

  // expected beats of each slot, {type[1:0], last, data[15:0]}, and where each packet starts
  reg [18:0] expected_beats [0:5][0:MAX_BEATS-1];
  integer    expected_beat_count [0:5];
  integer    packet_first [0:5][0:MAX_PACKETS-1];
  integer    packet_data_beats [0:5][0:MAX_PACKETS-1];
  integer    packet_length [0:5][0:MAX_PACKETS-1];
  integer    packet_count [0:5];
  integer    packets_expected = 0;

  task automatic load_case;
    integer    index;
    integer    word;
    integer    slot;
    integer    length;
    integer    beats;
    integer    k;
    reg [7:0]  payload [0:511];
    reg [31:0] header;
    reg [15:0] offset;
    reg [15:0] low;
    reg [15:0] high;
    reg [11:0] address;
    reg [31:0] value;
    reg [9:0]  pending_index;
    begin
      for (index = 0; index < MAX_SAMPLES; index = index + 1)
        samples[index] = 24'hffffff;
      for (index = 0; index < MAX_CONFIG; index = index + 1)
        config_writes[index] = 48'hffffffffffff;
      for (index = 0; index < MAX_WORDS; index = index + 1)
        expected_words[index] = 40'hffffffffff;
      $readmemh({"tests/cases/", case_name, ".smp"}, samples);
      $readmemh({"tests/cases/", case_name, ".cfg"}, config_writes);
      $readmemh({"tests/cases/", case_name, ".exp"}, expected_words);
      for (index = 0; index < 6 * MAX_LOOKUPS; index = index + 1)
        lookup_words[index] = 36'hfffffffff;
      $readmemh({"tests/cases/", case_name, ".aa"}, lookup_words);

      while (sample_count < MAX_SAMPLES && samples[sample_count] !== 24'hffffff) begin
        if (samples[sample_count][17:16] != PART)
          fail($sformatf("sample %0d has tag %0d, not one of partition %0d", sample_count,
                         samples[sample_count][20:16], PART));
        sample_count = sample_count + 1;
      end

      // access addresses by slot
      for (slot = 0; slot < 6; slot = slot + 1) begin
        lookup_expected_count[slot] = 0;
        lookup_next[slot] = 0;
      end
      index = 0;
      while (index < 6 * MAX_LOOKUPS && lookup_words[index] !== 36'hfffffffff) begin
        slot = lookup_words[index][35:32];
        if (slot > 5 || lookup_expected_count[slot] == MAX_LOOKUPS)
          fail($sformatf("access address %0d of the case is for slot %0d", index, slot));
        else begin
          lookup_expected[slot][lookup_expected_count[slot]] = lookup_words[index][31:0];
          lookup_expected_count[slot] = lookup_expected_count[slot] + 1;
          lookups_expected = lookups_expected + 1;
        end
        index = index + 1;
      end

      // register writes as the top passes them on
      pending_index = 10'd0;
      index = 0;
      while (index < MAX_CONFIG && config_writes[index] !== 48'hffffffffffff) begin
        address = config_writes[index][43:32];
        value = config_writes[index][31:0];
        if (address == 12'h010 && value[0])
          fail("the case runs the tracker, but this bench answers every estimate with a correction of 0");
        else if (address == 12'h030) begin
          add_down(PART, 3'd0, 8'h00, {6'd0, value[9:0]});
          add_down(PART, 3'd0, 8'h01, {6'd0, value[25:16]});
        end else if (address == 12'h034) begin
          add_down(PART, 3'd0, 8'h02, {10'd0, value[5:0]});
          add_down(PART, 3'd0, 8'h03, {10'd0, value[21:16]});
        end else if (address == 12'h038) begin
          add_down(PART, 3'd0, 8'h04, value[15:0]);
          add_down(PART, 3'd0, 8'h05, {8'd0, value[23:16]});
        end else if (address == 12'h040)
          pending_index = value[9:0];
        else if (address == 12'h044) begin
          table_address[table_count] = value;
          table_index[table_count] = pending_index;
          table_count = table_count + 1;
        end else if (address >= 12'h100 && address < 12'h160 && address[3:2] == PART)
          add_down(PART, address[6:4], 8'h08, {8'd0, value[7:0]});
        index = index + 1;
      end

      // another partition's writes close the sequence, and would disable both slots if they were taken
      add_down(PART + 2'd1, 3'd0, 8'h08, 16'h0000);
      add_down(PART + 2'd1, 3'd1, 8'h08, 16'h0000);

      // stream packets into partition beats
      for (slot = 0; slot < 6; slot = slot + 1) begin
        expected_beat_count[slot] = 0;
        packet_count[slot] = 0;
      end
      word = 0;
      while (word < MAX_WORDS && expected_words[word] !== 40'hffffffffff) begin
        header = expected_words[word][31:0];
        offset = expected_words[word + 1][15:0];
        length = header[8:0];
        slot = header[31:29];
        if (header[28:27] != PART)
          fail($sformatf("expected packet on channel %0d, not one of partition %0d", header[31:27], PART));
        word = word + 2;
        for (k = 0; k < length; k = k + 1)
          payload[k] = expected_words[word + k / 4][8 * (k % 4) +: 8];
        word = word + (length + 3) / 4;

        packet_first[slot][packet_count[slot]] = expected_beat_count[slot];
        packet_length[slot][packet_count[slot]] = length;
        beats = (length + 1) / 2;
        packet_data_beats[slot][packet_count[slot]] = beats;
        for (k = 0; k < beats; k = k + 1) begin
          low = {8'd0, payload[2 * k]};
          high = (2 * k + 1 < length) ? {8'd0, payload[2 * k + 1]} : 16'd0;
          expected_beats[slot][expected_beat_count[slot]] = {TYPE_DATA, k == beats - 1, high[7:0], low[7:0]};
          expected_beat_count[slot] = expected_beat_count[slot] + 1;
        end
        expected_beats[slot][expected_beat_count[slot]] = {TYPE_END, 1'b0, header[26:23], 3'd0, header[8:0]};
        expected_beats[slot][expected_beat_count[slot] + 1] = {TYPE_END, 1'b0, offset};
        expected_beats[slot][expected_beat_count[slot] + 2] = {TYPE_END, 1'b1, 6'd0, header[22:13]};
        expected_beat_count[slot] = expected_beat_count[slot] + 3;
        packet_count[slot] = packet_count[slot] + 1;
        packets_expected = packets_expected + 1;
      end
      $display("case %s: %0d samples, %0d packets, %0d table entries, %0d down-bus beats, %0d LE packets looked up",
               case_name, sample_count, packets_expected, table_count, down_count, lookups_expected);
    end
  endtask

  // sample source, credits from eight
  // cycles without a sample of this partition carry another partition's, as the shared bus does
  reg     sampling = 1'b0;
  integer sample_next = 0;
  integer sample_credits = 8;

  always @(posedge clk)
    if (rst_n) begin
      if (smp_credit && sample_credits == 8)
        fail("sample credit returned beyond the eight it started with");
      if (sampling && sample_next < sample_count && sample_credits + smp_credit > 0) begin
        smp_valid <= 1'b1;
        smp_part <= samples[sample_next][17:16];
        smp_slot <= samples[sample_next][20:18];
        smp_i <= samples[sample_next][15:8];
        smp_q <= samples[sample_next][7:0];
        sample_next <= sample_next + 1;
        sample_credits <= sample_credits + smp_credit - 1;
      end else begin
        smp_valid <= sampling && $urandom_range(1, 0) == 1;
        smp_part <= PART + 2'($urandom_range(3, 1));
        smp_slot <= 3'($urandom_range(5, 0));
        smp_i <= 8'($urandom);
        smp_q <= 8'($urandom);
        sample_credits <= sample_credits + smp_credit;
      end
    end

  // longest wait for a sample credit with all eight in use, the length of the longest intake hold
  integer credit_wait = 0;
  integer credit_wait_longest = 0;
  integer credit_wait_most = -1;

  always @(posedge clk)
    if (rst_n) begin
      if (!sampling || smp_credit || sample_credits != 0 || sample_next == sample_count)
        credit_wait <= 0;
      else
        credit_wait <= credit_wait + 1;
      if (credit_wait > credit_wait_longest)
        credit_wait_longest <= credit_wait;
    end

  // down bus, lookup responses ahead of configuration
  // A response leaves three cycles after the request's second beat is seen, so it reaches the partition's
  // input register six cycles after the first beat left, as the top's lookup does. With +latest=N each
  // response leaves 1 to N cycles after it instead, and the earliest due goes first when two meet.
  integer    response_latest = 0;
  reg        response_pending [0:5];
  integer    response_due [0:5];
  reg        response_hit [0:5];
  reg [9:0]  response_index [0:5];
  integer    down_next = 0;
  integer    lookups = 0;
  integer    lookup_hits = 0;
  reg        lookup_open = 1'b0;
  reg [2:0]  lookup_slot = 3'd0;
  reg [15:0] lookup_high = 16'd0;

  initial begin : response_start
    integer slot;
    for (slot = 0; slot < 6; slot = slot + 1)
      response_pending[slot] = 1'b0;
  end

  always @(posedge clk) begin : down_bus
    reg        hit;
    reg [9:0]  index;
    reg [31:0] address;
    integer    n;
    integer    slot;
    integer    chosen;
    if (rst_n) begin
      // response due first
      chosen = -1;
      for (slot = 0; slot < 6; slot = slot + 1)
        if (response_pending[slot] && response_due[slot] <= cycle &&
            (chosen < 0 || response_due[slot] < response_due[chosen]))
          chosen = slot;
      if (chosen >= 0) begin
        dn_valid <= 1'b1;
        dn_type <= DOWN_RESPONSE;
        dn_part <= PART;
        dn_slot <= 3'(chosen);
        dn_data <= {5'd0, response_hit[chosen], response_hit[chosen] ? response_index[chosen] : 10'd0};
        response_pending[chosen] = 1'b0;
      end else if (down_next < down_count) begin
        dn_valid <= 1'b1;
        {dn_type, dn_part, dn_slot, dn_data} <= down_beats[down_next];
        down_next <= down_next + 1;
      end else begin
        dn_valid <= 1'b0;
      end

      // request beats, the address checked against the case's
      hit = 1'b0;
      index = 10'd0;
      address = {lookup_high, up_data};
      if (up_valid && up_type == TYPE_LOOKUP) begin
        if (!lookup_open && up_last)
          fail($sformatf("lookup request of slot %0d with one beat", up_slot));
        if (lookup_open && (!up_last || up_slot != lookup_slot))
          fail($sformatf("lookup request of slot %0d broken by slot %0d", lookup_slot, up_slot));
        if (lookup_open && up_slot > 5)
          fail($sformatf("lookup request of slot %0d", up_slot));
        else if (lookup_open) begin
          slot = up_slot;
          if (lookup_next[slot] >= lookup_expected_count[slot])
            fail($sformatf("lookup request of slot %0d for %h, beyond the %0d packets it receives", slot, address,
                           lookup_expected_count[slot]));
          else if (address !== lookup_expected[slot][lookup_next[slot]])
            fail($sformatf("lookup request %0d of slot %0d carries %h, not its packet's access address %h",
                           lookup_next[slot], slot, address, lookup_expected[slot][lookup_next[slot]]));
          lookup_next[slot] = lookup_next[slot] + 1;
          if (response_pending[slot])
            fail($sformatf("second lookup request of slot %0d before its response", slot));
          for (n = table_count - 1; n >= 0; n = n - 1)
            if (address != 32'd0 && table_address[n] == address && (!hit || table_index[n] < index)) begin
              hit = 1'b1;
              index = table_index[n];
            end
          response_pending[slot] = 1'b1;
          response_due[slot] = cycle + (response_latest > 0 ? $urandom_range(response_latest, 1) : 3);
          response_hit[slot] = hit;
          response_index[slot] = index;
          lookups <= lookups + 1;
          lookup_hits <= lookup_hits + hit;
        end
        lookup_open <= !lookup_open;
        lookup_slot <= up_slot;
        lookup_high <= up_data;
      end else if (lookup_open) begin
        fail($sformatf("lookup request of slot %0d without its second beat", lookup_slot));
        lookup_open <= 1'b0;
      end
    end
  end

  // common correction, a 0 for every estimate since the tracker is off
  integer estimates = 0;

  always @(posedge clk)
    if (rst_n) begin
      fc_valid <= up_valid && up_type == TYPE_ESTIMATE;
      fc_value <= 16'd0;
      if (up_valid && up_type == TYPE_ESTIMATE) begin
        estimates <= estimates + 1;
        if (!up_last)
          fail($sformatf("estimate of slot %0d without up_last", up_slot));
      end
    end

  // up-bus sink, credits withheld for hold_cycles from the first packet beat
  integer hold_cycles = 20000;
  integer hold_end = -1;
  integer beats_taken = 0;
  integer credits_returned = 0;

  always @(posedge clk)
    if (rst_n) begin : credit_return
      integer taken;
      taken = beats_taken + (up_valid && up_type[1]);
      if (up_valid && up_type[1]) begin
        if (taken - credits_returned > 4)
          fail($sformatf("packet beat of slot %0d without a credit", up_slot));
        if (hold_end < 0) begin
          hold_end <= cycle + hold_cycles;
          $display("cycle %0d: first packet beat, up credits withheld for %0d cycles", cycle, hold_cycles);
        end
      end
      beats_taken <= taken;
      if (hold_end >= 0 && cycle >= hold_end && taken > credits_returned) begin
        up_credit <= 1'b1;
        credits_returned <= credits_returned + 1;
      end else begin
        up_credit <= 1'b0;
      end
    end

  // packet checker
  integer packet_next [0:5];
  integer data_seen [0:5];
  integer end_seen [0:5];
  integer mismatches [0:5];
  integer packets_done = 0;

  initial begin : checker_start
    integer slot;
    for (slot = 0; slot < 6; slot = slot + 1) begin
      packet_next[slot] = 0;
      data_seen[slot] = 0;
      end_seen[slot] = 0;
      mismatches[slot] = 0;
    end
  end

  always @(posedge clk)
    if (rst_n && up_valid && up_type[1]) begin : check
      integer    slot;
      integer    packet;
      integer    position;
      reg [18:0] got;
      reg [18:0] want;
      slot = up_slot;
      packet = packet_next[slot];
      got = {up_type, up_last, up_data};
      if (slot > 5 || packet >= packet_count[slot]) begin
        fail($sformatf("packet beat %h on slot %0d, which expects no packet", got, slot));
      end else if (up_type == TYPE_DATA) begin
        if (end_seen[slot] != 0)
          fail($sformatf("slot %0d packet %0d: data beat inside the end message", slot, packet));
        if (data_seen[slot] >= packet_data_beats[slot][packet]) begin
          fail($sformatf("slot %0d packet %0d: data beat %0d beyond the %0d expected", slot, packet,
                         data_seen[slot], packet_data_beats[slot][packet]));
        end else begin
          position = packet_first[slot][packet] + data_seen[slot];
          want = expected_beats[slot][position];
          if (got !== want) begin
            if (mismatches[slot] < 4)
              fail($sformatf("slot %0d packet %0d data beat %0d (bytes %0d and %0d): %h last %b, expected %h last %b",
                             slot, packet, data_seen[slot], 2 * data_seen[slot], 2 * data_seen[slot] + 1,
                             got[15:0], got[16], want[15:0], want[16]));
            else
              errors = errors + 1;
            mismatches[slot] = mismatches[slot] + 1;
          end
        end
        data_seen[slot] = data_seen[slot] + 1;
      end else begin
        if (end_seen[slot] == 0 && data_seen[slot] != packet_data_beats[slot][packet])
          fail($sformatf("slot %0d packet %0d ends after %0d of %0d data beats, %0d of %0d payload bytes lost",
                         slot, packet, data_seen[slot], packet_data_beats[slot][packet],
                         packet_length[slot][packet] - (2 * data_seen[slot] < packet_length[slot][packet] ?
                         2 * data_seen[slot] : packet_length[slot][packet]), packet_length[slot][packet]));
        position = packet_first[slot][packet] + packet_data_beats[slot][packet] + end_seen[slot];
        want = expected_beats[slot][position];
        if (got !== want)
          fail($sformatf("slot %0d packet %0d end beat %0d: %h last %b, expected %h last %b", slot, packet,
                         end_seen[slot], got[15:0], got[16], want[15:0], want[16]));
        if (end_seen[slot] == 2) begin
          $display("cycle %0d: slot %0d packet %0d ended, %0d data beats, %0d mismatched", cycle, slot, packet,
                   data_seen[slot], mismatches[slot]);
          packet_next[slot] = packet + 1;
          data_seen[slot] = 0;
          end_seen[slot] = 0;
          mismatches[slot] = 0;
          packets_done = packets_done + 1;
        end else begin
          end_seen[slot] = end_seen[slot] + 1;
        end
      end
    end

  // watchdog
  always @(posedge clk)
    if (cycle == cycle_limit) begin : watchdog
      integer slot;
      for (slot = 0; slot < 6; slot = slot + 1)
        if (packet_next[slot] < packet_count[slot])
          fail($sformatf("watchdog: slot %0d packet %0d has %0d of %0d data beats and %0d end beats", slot,
                         packet_next[slot], data_seen[slot], packet_data_beats[slot][packet_next[slot]],
                         end_seen[slot]));
      $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d samples sent, %0d lookups (%0d hits), %0d estimates", cycle,
               sample_next, sample_count, lookups, lookup_hits, estimates);
      $finish;
    end

  initial begin
    real    period_ns;
    integer slot;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period_ns = period_ns / 2.0;
    if ($value$plusargs("hold=%d", hold_cycles))
      $display("up credits withheld for %0d cycles", hold_cycles);
    if ($value$plusargs("case=%s", case_name))
      $display("case %s", case_name);
    if ($value$plusargs("most_wait=%d", credit_wait_most))
      $display("no sample credit may wait more than %0d cycles", credit_wait_most);
    if ($value$plusargs("latest=%d", response_latest))
      $display("lookup responses 1 to %0d cycles after the request", response_latest);
    load_case();
    cycle_limit = 5 * sample_count + hold_cycles + 40000;

    // a falling edge, since registers behind clock gates reset only on one
    #1;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // configuration first, then samples
    wait (down_next == down_count);
    repeat (4) @(posedge clk);
    @(negedge clk);
    sampling = 1'b1;

    wait (sample_next == sample_count && packets_done == packets_expected);
    repeat (2000) @(posedge clk);
    if (up_valid || beats_taken != credits_returned)
      fail("up bus still busy after the last packet");
    for (slot = 0; slot < 6; slot = slot + 1)
      if (lookup_next[slot] != lookup_expected_count[slot])
        fail($sformatf("slot %0d sent %0d lookup requests for its %0d LE packets", slot, lookup_next[slot],
                       lookup_expected_count[slot]));
    $display("cycles %0d, %0d estimates, %0d lookups (%0d hits), %0d packet beats", cycle, estimates, lookups,
             lookup_hits, beats_taken);
    $display("longest wait for a sample credit %0d cycles", credit_wait_longest);
    if (credit_wait_most >= 0 && credit_wait_longest > credit_wait_most)
      fail($sformatf("a sample credit waited %0d cycles, more than the %0d allowed, so the intake was held",
                     credit_wait_longest, credit_wait_most));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
