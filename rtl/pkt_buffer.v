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

  // one beat a cycle, round robin over the queues
  reg [1:0] last_taken;
  reg [1:0] chosen;
  reg [1:0] candidate;
  reg       found;
  integer   k;

  always @* begin
    found = 1'b0;
    chosen = last_taken;
    for (k = 4; k >= 1; k = k - 1) begin
      candidate = last_taken + k[1:0];
      if (queued[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  reg        held;
  reg        held_end;
  reg [1:0]  held_number;
  reg [1:0]  held_part;
  reg [2:0]  held_slot;
  reg [15:0] held_data;
  reg        walk_busy;
  reg [1:0]  end_number [0:3];

  wire        serve = held & ~walk_busy;
  wire        take = found & (~held | serve);
  wire [19:0] taken = queue_head[chosen];

  assign queue_pop = take ? 4'b0001 << chosen : 4'b0000;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_taken <= 2'd3;
      held <= 1'b0;
      end_number[0] <= 2'd0;
      end_number[1] <= 2'd0;
      end_number[2] <= 2'd0;
      end_number[3] <= 2'd0;
    end else begin
      held <= take | (held & ~serve);
      if (take) begin
        last_taken <= chosen;
        if (taken[19])
          end_number[chosen] <= end_number[chosen] == 2'd2 ? 2'd0 : end_number[chosen] + 2'd1;
      end
    end

  always @(posedge clk)
    if (take) begin
      held_end <= taken[19];
      held_number <= end_number[chosen];
      held_part <= chosen;
      held_slot <= taken[18:16];
      held_data <= taken[15:0];
    end

  // packet context of each channel
  reg [1:0] context_state [0:23];
  reg [4:0] context_first [0:23];
  reg [4:0] context_page [0:23];
  reg [5:0] context_position [0:23];

  wire [4:0] tag = {held_slot, held_part};
  wire [1:0] state = context_state[tag];
  wire [4:0] first = context_first[tag];
  wire [4:0] page = context_page[tag];
  wire [5:0] position = context_position[tag];
  wire       idle = state == IDLE;
  wire       open = state == OPEN;

  always @(posedge clk)
    if (held)
      assert (held_slot < 3'd6) else $error("pkt_buffer: beat for slot %0d", held_slot);

  // free pages, lowest first
  reg [31:0] free_map;
  reg [4:0]  free_page;
  integer    n;

  always @* begin
    free_page = 5'd0;
    for (n = 31; n >= 0; n = n - 1)
      if (free_map[n])
        free_page = n[4:0];
  end

  wire page_free = |free_map;
  wire data_needs_page = ~held_end & (idle | (open & position == 6'd0));
  wire end_needs_page = held_end & held_number == 2'd0 & idle;
  wire need_page = serve & (data_needs_page | end_needs_page);
  wire allocate = need_page & page_free;
  wire drop = need_page & ~page_free;
  wire complete = serve & held_end & held_number == 2'd2 & open;
  wire write = serve & ~drop & (open | allocate);

  // context update
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (n = 0; n < 24; n = n + 1)
        context_state[n] <= IDLE;
    end else if (serve) begin
      if (drop)
        context_state[tag] <= DROPPED;
      else if (allocate && idle)
        context_state[tag] <= OPEN;
      else if (held_end && held_number == 2'd2)
        context_state[tag] <= IDLE;
    end

  always @(posedge clk)
    if (allocate) begin
      context_page[tag] <= free_page;
      context_position[tag] <= idle ? 6'd5 : 6'd1;
      if (idle)
        context_first[tag] <= free_page;
    end else if (serve && !held_end && open) begin
      context_position[tag] <= position + 6'd1;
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
  reg [4:0]  walk_page;
  reg [4:0]  walk_last;
  reg [5:0]  done_count;
  reg [4:0]  done_head;
  reg [4:0]  done_tail;
  reg        drain_busy;

  always @(posedge clk)
    if (allocate && open)
      next_page[page] <= free_page;
    else if (complete && (done_count != 6'd0 || drain_busy))
      next_page[done_tail] <= first;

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
      if (drop && pkt_drops != 16'hffff)
        pkt_drops <= pkt_drops + 16'd1;
      if (complete)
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
      done_count <= done_count + {5'd0, complete} - {5'd0, drain_start | drain_next};
      if (drain_start)
        drain_busy <= 1'b1;
      else if (drain_finish && !drain_next)
        drain_busy <= 1'b0;
    end

  always @(posedge clk)
    if (complete) begin
      done_tail <= page;
      if (done_count == 6'd0)
        done_head <= first;
    end

  // free map
  // a page is freed once its last word has been read, at most four words ahead of the stream.
  wire [31:0] allocated = allocate ? 32'd1 << free_page : 32'd0;
  wire [31:0] released = (drain_release ? 32'd1 << drain_page : 32'd0) | (walk_busy ? 32'd1 << walk_page : 32'd0);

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
  wire        read0 = drain_issue & ~drain_page[0];
  wire        read1 = drain_issue & drain_page[0];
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
  reg [36:0] hold0;
  reg [36:0] hold1;

  wire [36:0] offer_word = hold_count != 2'd0 ? hold0 : arrival_word;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      hold_count <= 2'd0;
    else
      hold_count <= hold_count + {1'b0, arrival} - {1'b0, accept};

  always @(posedge clk) begin
    if (accept)
      hold0 <= hold_count[1] ? hold1 : arrival_word;
    else if (hold_count == 2'd0)
      hold0 <= arrival_word;
    if (accept || hold_count == 2'd1)
      hold1 <= arrival_word;
  end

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
