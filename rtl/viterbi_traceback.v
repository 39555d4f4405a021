module viterbi_traceback (
  input             clk,
  input             rst_n,

  input             request_valid,
  output            request_ready,
  input      [2:0]  request_slot,
  input      [6:0]  request_position,
  input      [5:0]  request_length,
  input      [2:0]  request_state,
  input             request_flush,

  input             write_next,
  input             pause,

  output reg        surv_b_ce,
  output reg [7:0]  surv_b_addr,
  input      [31:0] surv_b_rdata,

  output reg        bit_valid,
  output reg [2:0]  bit_slot,
  output reg        bit_value,
  output reg        bit_last,
  output            release_end
);

  reg  [2:0]  slot;
  reg  [4:0]  read_word;
  reg  [3:0]  issue_count;
  reg         issue_first;
  reg         read_first;
  reg         valid_1;
  reg         first_1;
  reg         valid_2;
  reg         first_2;
  reg  [3:0]  word_count;
  reg  [1:0]  skip;
  reg  [1:0]  offset;
  reg  [5:0]  release_count;
  reg         flush;
  reg         done;
  reg  [2:0]  state;
  reg  [35:0] collect;
  reg  [31:0] buffer;
  reg  [5:0]  emit_count;
  reg  [2:0]  emit_slot;
  reg         emit_flush;
  reg         group_end;

  // request
  wire [5:0] span = request_length + 6'd2 - {4'd0, request_position[1:0]};
  wire [3:0] words = span[5:2] + 4'd1;

  assign request_ready = (word_count == 4'd0) & ~done;

  wire start = request_valid & request_ready;

  // survivor reads, which wait out any cycle with a survivor write so that no read meets a
  // write of its own word
  wire issue = (issue_count != 4'd0) & ~write_next;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot <= 3'd0;
      read_word <= 5'd0;
      issue_count <= 4'd0;
      issue_first <= 1'b0;
      read_first <= 1'b0;
      surv_b_ce <= 1'b0;
      surv_b_addr <= 8'd0;
    end else begin
      surv_b_ce <= issue;
      if (start) begin
        slot <= request_slot;
        read_word <= request_position[6:2];
        issue_count <= words;
        issue_first <= 1'b1;
      end else if (issue) begin
        surv_b_addr <= {slot, read_word};
        read_word <= read_word - 5'd1;
        issue_count <= issue_count - 4'd1;
        issue_first <= 1'b0;
        read_first <= issue_first;
      end
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
    end else begin
      valid_1 <= surv_b_ce;
      first_1 <= surv_b_ce & read_first;
      valid_2 <= valid_1;
      first_2 <= first_1;
    end

  // four steps per word, newest byte first
  reg [2:0] trace_state;
  reg [3:0] nibble;
  integer j;

  always @* begin
    trace_state = state;
    for (j = 3; j >= 0; j = j - 1) begin
      nibble[j] = trace_state[0];
      if (!(first_2 && j > skip))
        trace_state = {surv_b_rdata[8*j + trace_state], trace_state[2:1]};
    end
  end

  // the last word read can hold up to three steps older than the traceback needs, so the
  // oldest wanted bit is at offset in the collected bits
  wire emit = (emit_count != 6'd0) & ~pause;
  wire load = done & ~pause & (emit_count <= 6'd1);

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_count <= 4'd0;
      skip <= 2'd0;
      offset <= 2'd0;
      release_count <= 6'd0;
      flush <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        word_count <= words;
        skip <= request_position[1:0];
        offset <= ~span[1:0];
        release_count <= request_flush ? request_length : 6'd8;
        flush <= request_flush;
      end else if (valid_2) begin
        word_count <= word_count - 4'd1;
      end
      if (valid_2 && word_count == 4'd1)
        done <= 1'b1;
      else if (load)
        done <= 1'b0;
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      state <= 3'd0;
    else if (start)
      state <= request_state;
    else if (valid_2)
      state <= trace_state;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      collect <= 36'd0;
    else if (valid_2)
      collect <= {collect[31:0], nibble};

  // release, oldest bit first
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      emit_count <= 6'd0;
      emit_slot <= 3'd0;
      emit_flush <= 1'b0;
      bit_valid <= 1'b0;
      bit_slot <= 3'd0;
      bit_value <= 1'b0;
      bit_last <= 1'b0;
      group_end <= 1'b0;
    end else begin
      bit_valid <= emit;
      if (emit) begin
        bit_slot <= emit_slot;
        bit_value <= buffer[0];
        bit_last <= emit_flush & (emit_count == 6'd1);
        group_end <= emit_count == 6'd1;
      end
      if (load) begin
        emit_count <= release_count;
        emit_slot <= slot;
        emit_flush <= flush;
      end else if (emit) begin
        emit_count <= emit_count - 6'd1;
      end
    end

  assign release_end = bit_valid & group_end;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      buffer <= 32'd0;
    else if (load)
      buffer <= collect[offset +: 32];
    else if (emit)
      buffer <= {1'b0, buffer[31:1]};

  always @(posedge clk)
    if (start)
      assert (request_length != 6'd0 && request_length <= 6'd32) else $error("viterbi_traceback: length %0d", request_length);

endmodule
