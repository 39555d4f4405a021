module pkt_buffer (
  input             clk,
  input             rst_n,
  input      [3:0]  beat_valid,
  input      [7:0]  beat_type,
  input      [11:0] beat_slot,
  input      [63:0] beat_data,
  output reg [3:0]  up_credit,
  output reg [31:0] m_axis_tdata,
  output reg [3:0]  m_axis_tkeep,
  output reg        m_axis_tlast,
  output reg        m_axis_tvalid,
  input             m_axis_tready,
  output reg [15:0] pkt_drops,
  output reg [15:0] pkt_count
);

  localparam IDLE = 2'd0;
  localparam OPEN = 2'd1;
  localparam DROPPED = 2'd2;

  localparam LOW = 2'd0;
  localparam HIGH = 2'd1;
  localparam HEADER = 2'd2;
  localparam INDEX = 2'd3;

  // beat queues, as deep as the credits of a partition
  wire [3:0]  queued;
  wire [3:0]  queue_pop;
  wire [19:0] queue_head [0:3];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_queue
      beat_fifo #(
        .WIDTH (20)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (beat_valid[p] & beat_type[2*p+1]),
        .push_data ({beat_type[2*p], beat_slot[3*p+2 -: 3], beat_data[16*p+15 -: 16]}),
        .pop       (queue_pop[p]),
        .not_empty (queued[p]),
        .head      (queue_head[p])
      );
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      up_credit <= 4'd0;
    else
      up_credit <= queue_pop;

  // one beat a cycle, round robin over the queues, from the queue after the last one taken
  reg  [3:0] after_last;
  wire [3:0] later = queued & after_last;
  wire [3:0] pool = later != 4'd0 ? later : queued;
  wire [3:0] grant = pool & ~{pool[2:0], 1'b0} & ~{pool[1:0], 2'b0} & ~{pool[0], 3'b0};
  wire [1:0] chosen = {grant[3] | grant[2], grant[3] | grant[1]};
  wire       found = queued != 4'd0;

  // picked beat, whose context is read here
  // The held beat decides in one cycle and never stalls. Its results are registered and written in the next
  // cycle, so only registers drive the tables. A beat of the same channel as the held one waits a cycle, and
  // no beat moves up while a drop walk runs or may start.
  reg        picked;
  reg        picked_end;
  reg [1:0]  picked_number;
  reg [1:0]  picked_part;
  reg [2:0]  picked_slot;
  reg [15:0] picked_data;
  reg        held;
  reg        held_end;
  reg [1:0]  held_number;
  reg [1:0]  held_part;
  reg [2:0]  held_slot;
  reg [15:0] held_data;
  reg        walk_busy;
  reg        may_walk;
  reg        same_channel;
  reg [1:0]  end_number [0:3];

  wire [4:0]  tag = {held_slot, held_part};
  wire [4:0]  picked_tag = {picked_slot, picked_part};
  wire        advance = picked & ~walk_busy & ~may_walk & ~same_channel;
  wire        take = found & (~picked | advance);
  wire [19:0] taken = (grant[0] ? queue_head[0] : 20'd0) | (grant[1] ? queue_head[1] : 20'd0) |
                      (grant[2] ? queue_head[2] : 20'd0) | (grant[3] ? queue_head[3] : 20'd0);

  assign queue_pop = take ? grant : 4'b0000;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      after_last <= 4'b0000;
      picked <= 1'b0;
      held <= 1'b0;
      same_channel <= 1'b0;
      end_number[0] <= 2'd0;
      end_number[1] <= 2'd0;
      end_number[2] <= 2'd0;
      end_number[3] <= 2'd0;
    end else begin
      picked <= take | (picked & ~advance);
      held <= advance;
      same_channel <= take & advance & {taken[18:16], chosen} == picked_tag;
      if (take) begin
        after_last <= ~(grant | {1'b0, grant[3:1]} | {2'b0, grant[3:2]} | {3'b0, grant[3]});
        if (taken[19])
          end_number[chosen] <= end_number[chosen] == 2'd2 ? 2'd0 : end_number[chosen] + 2'd1;
      end
    end

  always @(posedge clk)
    if (take) begin
      picked_end <= taken[19];
      picked_number <= end_number[chosen];
      picked_part <= chosen;
      picked_slot <= taken[18:16];
      picked_data <= taken[15:0];
    end

  // packet context of each channel, with the result of the last held beat not yet written
  reg [1:0] context_state [0:23];
  reg [4:0] context_first [0:23];
  reg [4:0] context_page [0:23];
  reg [5:0] context_position [0:23];
  reg       commit_valid;
  reg [4:0] commit_tag;
  reg [1:0] commit_state;
  reg [4:0] commit_first;
  reg [4:0] commit_page;
  reg [5:0] commit_position;
  integer   n;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (n = 0; n < 24; n = n + 1)
        context_state[n] <= IDLE;
    end else if (commit_valid) begin
      context_state[commit_tag] <= commit_state;
    end

  always @(posedge clk)
    if (commit_valid) begin
      context_first[commit_tag] <= commit_first;
      context_page[commit_tag] <= commit_page;
      context_position[commit_tag] <= commit_position;
    end

  wire       recent = commit_valid & commit_tag == picked_tag;
  wire [1:0] read_state = recent ? commit_state : context_state[picked_tag];
  wire [4:0] read_first = recent ? commit_first : context_first[picked_tag];
  wire [4:0] read_page = recent ? commit_page : context_page[picked_tag];
  wire [5:0] read_position = recent ? commit_position : context_position[picked_tag];

  // held beat and its context
  reg       idle;
  reg       open;
  reg [1:0] state;
  reg [4:0] first;
  reg [4:0] page;
  reg [5:0] position;
  reg       position_zero;

  always @(posedge clk)
    if (advance) begin
      held_end <= picked_end;
      held_number <= picked_number;
      held_part <= picked_part;
      held_slot <= picked_slot;
      held_data <= picked_data;
      state <= read_state;
      idle <= read_state == IDLE;
      open <= read_state == OPEN;
      first <= read_first;
      page <= read_page;
      position <= read_position;
      position_zero <= read_position == 6'd0;
    end

  always @(posedge clk)
    if (held)
      assert (held_slot < 3'd6) else $error("pkt_buffer: beat for slot %0d", held_slot);

  // free pages, lowest first
  // The page to allocate is chosen a cycle ahead, from the registered map without the page allocated in the
  // last cycle (not yet cleared in the map) and the one allocated in this cycle. A released page can
  // therefore be allocated two cycles after its release.
  reg [31:0] free_map;
  reg [4:0]  free_page;
  reg        page_free;
  reg        allocated_valid;
  reg [4:0]  allocated_page;
  reg [4:0]  lowest_free;
  reg [4:0]  lowest_after;

  wire [31:0] allocated = allocated_valid ? 32'd1 << allocated_page : 32'd0;
  wire [31:0] free_now = free_map & ~allocated;
  wire [31:0] free_after = free_now & ~(32'd1 << free_page);

  always @* begin
    lowest_free = 5'd0;
    lowest_after = 5'd0;
    for (n = 31; n >= 0; n = n - 1) begin
      if (free_now[n])
        lowest_free = n[4:0];
      if (free_after[n])
        lowest_after = n[4:0];
    end
  end

  // decisions of the held beat
  wire data_needs_page = ~held_end & (idle | (open & position_zero));
  wire end_needs_page = held_end & held_number == 2'd0 & idle;
  wire need_page = held & (data_needs_page | end_needs_page);
  wire allocate = need_page & page_free;
  wire drop = need_page & ~page_free;
  wire complete = held & held_end & held_number == 2'd2 & open;
  wire write = held & ~drop & (open | allocate);

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_page <= 5'd0;
      page_free <= 1'b1;
      allocated_valid <= 1'b0;
    end else begin
      free_page <= allocate ? lowest_after : lowest_free;
      page_free <= allocate ? |free_after : |free_now;
      allocated_valid <= allocate;
    end

  always @(posedge clk)
    allocated_page <= free_page;

  // a beat that may need a new page for an open packet waits while it could start a second walk
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      may_walk <= 1'b0;
    else
      may_walk <= advance & read_state == OPEN & ~picked_end & read_position == 6'd0;

  // context result
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= held;

  always @(posedge clk) begin
    commit_tag <= tag;
    commit_state <= drop ? DROPPED : allocate && idle ? OPEN : held_end && held_number == 2'd2 ? IDLE : state;
    commit_first <= allocate && idle ? free_page : first;
    commit_page <= allocate ? free_page : page;
    commit_position <= allocate ? (idle ? 6'd5 : 6'd1) : !held_end && open ? position + 6'd1 : position;
  end

  // write request, one cycle later at the banks
  reg        write_valid;
  reg [4:0]  write_page;
  reg [4:0]  write_word;
  reg [1:0]  write_kind;
  reg [15:0] write_data;
  reg [4:0]  write_tag;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= write;

  always @(posedge clk) begin
    write_data <= held_data;
    write_tag <= tag;
    if (held_end) begin
      write_page <= allocate ? free_page : first;
      write_word <= held_number == 2'd1 ? 5'd1 : 5'd0;
      write_kind <= held_number == 2'd0 ? HEADER : held_number == 2'd1 ? LOW : INDEX;
    end else begin
      write_page <= allocate ? free_page : page;
      write_word <= allocate ? (idle ? 5'd2 : 5'd0) : position[5:1];
      write_kind <= !allocate && position[0] ? HIGH : LOW;
    end
  end

  // page table and drop walk
  // complete packets are chained through the page table, from the last page of one to the first of the next.
  // the pages of a dropped packet are freed one a cycle along the chain while new beats wait.
  reg [4:0]  next_page [0:31];
  reg        link_valid;
  reg [4:0]  link_page;
  reg [4:0]  link_next;
  reg        completed;
  reg        dropped;
  reg [4:0]  completed_first;
  reg [4:0]  completed_last;
  reg [4:0]  walk_page;
  reg [4:0]  walk_last;
  reg [5:0]  done_count;
  reg [4:0]  done_head;
  reg [4:0]  done_tail;
  reg        drain_busy;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      link_valid <= 1'b0;
      completed <= 1'b0;
      dropped <= 1'b0;
    end else begin
      link_valid <= allocate & open;
      completed <= complete;
      dropped <= drop;
    end

  always @(posedge clk) begin
    link_page <= page;
    link_next <= free_page;
    completed_first <= first;
    completed_last <= page;
  end

  always @(posedge clk)
    if (link_valid)
      next_page[link_page] <= link_next;
    else if (completed && (done_count != 6'd0 || drain_busy))
      next_page[done_tail] <= completed_first;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      walk_busy <= 1'b0;
    else if (drop && open)
      walk_busy <= 1'b1;
    else if (walk_page == walk_last)
      walk_busy <= 1'b0;

  always @(posedge clk)
    if (drop && open) begin
      walk_page <= first;
      walk_last <= page;
    end else if (walk_busy) begin
      walk_page <= next_page[walk_page];
    end

  // counters
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pkt_drops <= 16'd0;
      pkt_count <= 16'd0;
    end else begin
      if (dropped && pkt_drops != 16'hffff)
        pkt_drops <= pkt_drops + 16'd1;
      if (completed)
        pkt_count <= pkt_count + 16'd1;
    end

  // drain issue, where words after the first two wait for the length in word 0
  reg [4:0] drain_page;
  reg [7:0] drain_word;
  reg       drain_known;
  reg [7:0] drain_last;
  reg [3:0] drain_keep;
  reg       issued_one;
  reg       issued_two;
  reg       bank_one;
  reg       bank_two;
  reg [1:0] hold_count;
  reg       skid_valid;

  wire       arrival = issued_two;
  wire [2:0] occupancy = {1'b0, hold_count} + {2'd0, issued_one} + {2'd0, issued_two};
  wire       offer = hold_count != 2'd0 | arrival;
  wire       accept = offer & ~skid_valid;
  wire       space = occupancy <= 3'd1 || (occupancy == 3'd2 && accept);

  wire drain_start = ~drain_busy & done_count != 6'd0;
  wire drain_finish = drain_busy & drain_known & drain_word > drain_last;
  wire drain_wait = ~drain_known & drain_word[7:1] != 7'd0;
  wire bank_taken = write_valid & write_page[0] == drain_page[0];
  wire drain_issue = drain_busy & ~drain_finish & ~drain_wait & space & ~bank_taken;
  wire drain_at_last = drain_known & drain_word == drain_last;
  wire drain_page_end = drain_word[4:0] == 5'd31 & ~drain_at_last;
  wire drain_next = drain_finish & done_count != 6'd0;
  wire drain_release = drain_finish | (drain_issue & drain_page_end);

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done_count <= 6'd0;
      drain_busy <= 1'b0;
    end else begin
      done_count <= done_count + {5'd0, completed} - {5'd0, drain_start | drain_next};
      if (drain_start)
        drain_busy <= 1'b1;
      else if (drain_finish && !drain_next)
        drain_busy <= 1'b0;
    end

  always @(posedge clk)
    if (completed) begin
      done_tail <= completed_last;
      if (done_count == 6'd0)
        done_head <= completed_first;
    end

  // free map
  // a page is freed once its last word has been read, at most four words ahead of the stream.
  reg       release_valid;
  reg [4:0] release_page;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= drain_release;

  always @(posedge clk)
    release_page <= drain_page;

  wire [31:0] released = (release_valid ? 32'd1 << release_page : 32'd0) | (walk_busy ? 32'd1 << walk_page : 32'd0);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      free_map <= {32{1'b1}};
    else
      free_map <= (free_map & ~allocated) | released;

  always @(posedge clk)
    if (allocate)
      assert ((allocated & released) == 32'd0) else $error("pkt_buffer: page allocated while released");

  // arrival of read data
  wire [31:0] bank0_rdata;
  wire [31:0] bank1_rdata;
  wire [31:0] arrival_data = bank_two ? bank1_rdata : bank0_rdata;
  reg  [7:0]  arrive_word;

  wire        arrive_first = arrive_word == 8'd0;
  wire        arrive_last = ~arrive_first & arrive_word == drain_last;
  wire [8:0]  length = arrival_data[8:0];
  wire [7:0]  payload_words = {1'b0, length[8:2]} + {7'd0, length[1:0] != 2'd0};
  wire [3:0]  last_keep = length[1:0] == 2'd1 ? 4'b0001 : length[1:0] == 2'd2 ? 4'b0011 : length[1:0] == 2'd3 ? 4'b0111 : 4'b1111;
  wire [36:0] arrival_word = {arrive_last, arrive_last ? drain_keep : 4'b1111, arrival_data};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issued_one <= 1'b0;
      issued_two <= 1'b0;
      arrive_word <= 8'd0;
      drain_known <= 1'b0;
    end else begin
      issued_one <= drain_issue;
      issued_two <= issued_one;
      if (arrival)
        arrive_word <= arrive_last ? 8'd0 : arrive_word + 8'd1;
      if (drain_start || drain_next)
        drain_known <= 1'b0;
      else if (arrival && arrive_first)
        drain_known <= 1'b1;
    end

  always @(posedge clk) begin
    bank_one <= drain_page[0];
    bank_two <= bank_one;
    if (arrival && arrive_first) begin
      drain_last <= payload_words + 8'd1;
      drain_keep <= last_keep;
    end
    if (drain_start) begin
      drain_page <= done_head;
      drain_word <= 8'd0;
    end else if (drain_next) begin
      drain_page <= next_page[drain_page];
      drain_word <= 8'd0;
    end else if (drain_issue) begin
      drain_word <= drain_word + 8'd1;
      if (drain_page_end)
        drain_page <= next_page[drain_page];
    end
  end

  // even pages in u_pkt0, odd pages in u_pkt1
  wire [31:0] write_wdata = write_kind == LOW ? {16'd0, write_data} :
                            write_kind == HIGH ? {write_data, 16'd0} :
                            write_kind == HEADER ? {write_tag, write_data[15:12], 14'd0, write_data[8:0]} :
                            {9'd0, write_data[9:0], 13'd0};
  wire [31:0] write_wmask = write_kind == LOW ? 32'hffffffff :
                            write_kind == HIGH ? 32'hffff0000 :
                            write_kind == HEADER ? 32'hff801fff :
                            32'h007fe000;
  wire        write0 = write_valid & ~write_page[0];
  wire        write1 = write_valid & write_page[0];
  // A bank is read in every cycle that the drain may issue, whether or not it does, so that the macro pins
  // do not wait for the issue decision. Data of a read that was not issued is never used. Reads stop once
  // the skid register and both hold registers are full.
  wire        read_idle = ~drain_busy | (skid_valid & hold_count[1]);
  wire        read0 = ~read_idle & ~drain_page[0];
  wire        read1 = ~read_idle & drain_page[0];
  wire [8:0]  write_addr = {write_page[4:1], write_word};
  wire [8:0]  read_addr = {drain_page[4:1], drain_word[4:0]};

  sram_1p_512x32 u_pkt0 (
    .clk   (clk),
    .ce    (write0 | read0),
    .we    (write0),
    .addr  (write0 ? write_addr : read_addr),
    .wdata (write_wdata),
    .wmask (write_wmask),
    .rdata (bank0_rdata)
  );

  sram_1p_512x32 u_pkt1 (
    .clk   (clk),
    .ce    (write1 | read1),
    .we    (write1),
    .addr  (write1 ? write_addr : read_addr),
    .wdata (write_wdata),
    .wmask (write_wmask),
    .rdata (bank1_rdata)
  );

  // two-entry hold ahead of the stream stage, passed through when empty
  // The 37-bit registers take their selects from a one-hot copy of hold_count with its own next-state
  // logic, so that the drain issue does not wait for their fanout.
  reg [36:0] hold0;
  reg [36:0] hold1;
  reg        hold_empty;
  reg        hold_one;

  wire        hold_two = ~hold_empty & ~hold_one;
  wire        hold_accept = (~hold_empty | arrival) & ~skid_valid;
  wire [36:0] offer_word = hold_empty ? arrival_word : hold0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold_count <= 2'd0;
      hold_empty <= 1'b1;
      hold_one <= 1'b0;
    end else begin
      hold_count <= hold_count + {1'b0, arrival} - {1'b0, accept};
      hold_empty <= hold_empty ? ~arrival | hold_accept : hold_one & ~arrival & hold_accept;
      hold_one <= hold_empty ? arrival & ~hold_accept : hold_one ? arrival == hold_accept : hold_accept & ~arrival;
    end

  always @(posedge clk) begin
    if (hold_accept)
      hold0 <= hold_two ? hold1 : arrival_word;
    else if (hold_empty)
      hold0 <= arrival_word;
    if (hold_accept || hold_one)
      hold1 <= arrival_word;
  end

  always @(posedge clk)
    if (rst_n)
      assert (hold_empty == (hold_count == 2'd0) && hold_one == (hold_count == 2'd1)) else $error("pkt_buffer: hold state copies differ");

  // stream output and skid registers, the only loads of m_axis_tready
  reg  [36:0] skid_word;
  wire        out_load = ~m_axis_tvalid | m_axis_tready;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load)
        m_axis_tvalid <= skid_valid | accept;
      skid_valid <= skid_valid ? ~out_load : accept & ~out_load;
    end

  always @(posedge clk) begin
    if (out_load)
      {m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= skid_valid ? skid_word : offer_word;
    if (!skid_valid)
      skid_word <= offer_word;
  end

endmodule
