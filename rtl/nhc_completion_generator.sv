module nhc_completion_generator
  import nhc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        output_reset,
  input  logic                        scan_en,

  input  logic                        request_valid,
  input  read_request_t               request,
  output logic                        request_read,

  input  logic [1:0]                  max_payload,
  input  logic [15:0]                 completer_id,
  input  logic [BANK_SPACE-1:0]       bank_owned,

  output logic                        rd_req_valid,
  output logic [BANK_WIDTH-1:0]       rd_req_bank,
  output logic [WORD_INDEX_WIDTH-1:0] rd_req_word,
  input  logic                        rd_data_valid,
  input  logic [WORD_WIDTH-1:0]       rd_data,

  output logic                        build_valid,
  output logic [4:0]                  build_entry,
  output logic [2:0]                  build_word,
  input  logic [WORD_WIDTH-1:0]       build_data,

  output logic                        beat_valid,
  output logic                        beat_first,
  output logic                        beat_last,
  output logic [1:0]                  beat_dwords,
  output logic [127:0]                beat_data,
  input  logic                        beat_ready,

  output logic                        count_unsupported
);

  localparam int BUFFER_INDEX = $clog2(RETURN_DEPTH);
  localparam int PIPE_STAGES = READ_LATENCY + 1;

  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_SETUP,
    ISSUE_HEADER,
    ISSUE_DATA,
    ISSUE_REJECT
  } issue_state_t;

  typedef struct packed {
    logic [2:0]  traffic_class;
    logic [1:0]  attributes;
    logic [6:0]  lower_address;
    logic [7:0]  tag;
    logic [15:0] requester;
    logic [11:0] byte_count;
    logic        unsupported;
    logic [7:0]  length;
  } header_token_t;

  // issue
  issue_state_t  state;
  logic          submission;
  logic [4:0]    bank;
  logic [15:0]   requester;
  logic [7:0]    tag;
  logic [2:0]    traffic_class;
  logic [1:0]    attributes;
  logic [1:0]    first_skip;
  logic [1:0]    last_skip;
  logic          first_completion;
  logic [11:0]   position;
  logic [10:0]   remaining;
  logic [7:0]    payload;
  logic [11:0]   finish;
  logic [10:0]   remaining_after;
  logic [9:0]    word;
  logic          first_word;
  logic [6:0]    boundary_mask;
  logic [7:0]    distance;
  logic [10:0]   word_next;
  logic          last_word;
  logic          rejected;
  logic          credit;
  logic          allocate;
  logic          allocate_header;
  logic          allocate_data;
  header_token_t header_token;

  // return pipe and buffer
  logic [PIPE_STAGES-1:0]  pipe_valid;
  logic [BUFFER_INDEX-1:0] pipe_index [PIPE_STAGES];
  logic [PIPE_STAGES-1:0]  pipe_submission;
  logic [WORD_WIDTH-1:0]   return_word;
  logic                    fill;
  logic [BUFFER_INDEX-1:0] fill_index;
  logic [WORD_WIDTH-1:0]   fill_word;
  logic [BUFFER_INDEX-1:0] allocate_index;
  logic [BUFFER_INDEX-1:0] head_index;
  logic [BUFFER_INDEX:0]   used;
  logic [RETURN_DEPTH-1:0] entry_ready;
  logic [RETURN_DEPTH-1:0] entry_header;
  logic [RETURN_DEPTH-1:0] entry_low;
  logic [RETURN_DEPTH-1:0] entry_high;
  logic [RETURN_DEPTH-1:0] entry_last;
  logic [RETURN_DEPTH-1:0] entry_clock;
  logic [WORD_WIDTH-1:0]   entry_word [RETURN_DEPTH];

  // packer
  logic                    advance;
  logic                    pop;
  logic [WORD_WIDTH-1:0]   head_word;
  logic                    head_header;
  logic                    head_low;
  logic                    head_high;
  logic                    head_last;
  header_token_t           head_token;
  logic [31:0]             incoming [3];
  logic [2:0]              incoming_count;
  logic [2:0]              total;
  logic [31:0]             merged [5];
  logic [31:0]             held [3];
  logic [1:0]              held_count;
  logic                    start_pending;
  logic                    flush;
  logic                    emit;
  logic [127:0]            emit_data;
  logic                    emit_first;
  logic                    emit_last;
  logic [1:0]              emit_dwords;

  // one return-buffer entry for each header and each word
  assign credit = used != (BUFFER_INDEX + 1)'(RETURN_DEPTH);
  assign allocate = credit && (state == ISSUE_HEADER || state == ISSUE_DATA || state == ISSUE_REJECT);
  assign allocate_header = allocate && state != ISSUE_DATA;
  assign allocate_data = allocate && state == ISSUE_DATA;
  assign request_read = state == ISSUE_IDLE && request_valid;
  assign rejected = request.kind == REQUEST_UNSUPPORTED || (request.kind == REQUEST_DATA && !bank_owned[request.bank]);

  // completions end at multiples of max_payload
  always_comb begin
    case (max_payload)
      2'd0: boundary_mask = 7'h1f;
      2'd1: boundary_mask = 7'h3f;
      default: boundary_mask = 7'h7f;
    endcase
  end

  assign distance = {1'b0, ~position[6:0] & boundary_mask} + 8'd1;
  assign word_next = {1'b0, word} + 11'd1;
  assign last_word = {word_next, 1'b0} >= finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ISSUE_IDLE;
    end else begin
      case (state)
        ISSUE_IDLE: begin
          if (request_read && rejected) begin
            state <= ISSUE_REJECT;
          end else if (request_read) begin
            state <= ISSUE_SETUP;
          end
        end
        ISSUE_SETUP: begin
          state <= ISSUE_HEADER;
        end
        ISSUE_HEADER: begin
          if (allocate) begin
            state <= ISSUE_DATA;
          end
        end
        ISSUE_DATA: begin
          if (allocate && last_word && remaining_after == 11'd0) begin
            state <= ISSUE_IDLE;
          end else if (allocate && last_word) begin
            state <= ISSUE_SETUP;
          end
        end
        default: begin
          if (allocate) begin
            state <= ISSUE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (request_read) begin
      submission <= request.kind == REQUEST_SUBMISSION;
      bank <= request.bank;
      requester <= request.requester;
      tag <= request.tag;
      traffic_class <= request.traffic_class;
      attributes <= request.attributes;
      first_skip <= request.first_skip;
      last_skip <= request.last_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (request_read) begin
      first_completion <= 1'b1;
    end else if (allocate_header) begin
      first_completion <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_read) begin
      position <= {1'b0, request.offset};
      remaining <= request.length;
    end else if (allocate_data && last_word) begin
      position <= finish;
      remaining <= remaining_after;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE_SETUP) begin
      payload <= remaining < {3'd0, distance} ? remaining[7:0] : distance;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE_HEADER) begin
      finish <= position + {4'd0, payload};
      remaining_after <= remaining - {3'd0, payload};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_header) begin
      word <= position[10:1];
      first_word <= 1'b1;
    end else if (allocate_data) begin
      word <= word_next[9:0];
      first_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_unsupported <= 1'b0;
    end else begin
      count_unsupported <= request_read && request.kind == REQUEST_DATA && !bank_owned[request.bank];
    end
  end

  always_comb begin
    header_token = '0;
    header_token.requester = requester;
    header_token.tag = tag;
    header_token.traffic_class = traffic_class;
    header_token.attributes = attributes;
    if (state == ISSUE_REJECT) begin
      header_token.unsupported = 1'b1;
      header_token.byte_count = 12'd4;
    end else begin
      header_token.length = payload;
      header_token.byte_count = {remaining[9:0], 2'b00} - {10'd0, first_completion ? first_skip : 2'd0} - {10'd0, last_skip};
      header_token.lower_address = {position[4:0], first_completion ? first_skip : 2'd0};
    end
  end

  // read requests, crossbar or entry builder
  always_ff @(posedge clk) begin
    if (output_reset) begin
      rd_req_valid <= 1'b0;
    end else begin
      rd_req_valid <= allocate_data && !submission;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_data && !submission) begin
      rd_req_bank <= bank;
      rd_req_word <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= allocate_data && submission;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_data && submission) begin
      build_entry <= word[7:3];
      build_word <= word[2:0];
    end
  end

  // each word returns exactly READ_LATENCY cycles after its request
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_STAGES-2:0], allocate_data};
    end
  end

  always_ff @(posedge clk) begin
    pipe_index[0] <= allocate_index;
    pipe_submission[0] <= submission;
    for (int i = 1; i < PIPE_STAGES; i++) begin
      pipe_index[i] <= pipe_index[i-1];
      pipe_submission[i] <= pipe_submission[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      return_word <= rd_data;
    end
  end

  assign fill = pipe_valid[PIPE_STAGES-1];
  assign fill_index = pipe_index[PIPE_STAGES-1];
  assign fill_word = pipe_submission[PIPE_STAGES-1] ? build_data : return_word;

  // return buffer, in request order
  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_index <= '0;
      head_index <= '0;
      used <= '0;
    end else begin
      if (allocate) begin
        allocate_index <= allocate_index + 1'b1;
      end
      if (pop) begin
        head_index <= head_index + 1'b1;
      end
      used <= used + (BUFFER_INDEX + 1)'(allocate) - (BUFFER_INDEX + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_ready <= '0;
    end else begin
      for (int i = 0; i < RETURN_DEPTH; i++) begin
        if (allocate_header && allocate_index == BUFFER_INDEX'(i)) begin
          entry_ready[i] <= 1'b1;
        end else if (fill && fill_index == BUFFER_INDEX'(i)) begin
          entry_ready[i] <= 1'b1;
        end else if (pop && head_index == BUFFER_INDEX'(i)) begin
          entry_ready[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_header[allocate_index] <= allocate_header;
      entry_low[allocate_index] <= allocate_header || !(first_word && position[0]);
      entry_high[allocate_index] <= allocate_header || !(last_word && finish[0]);
      entry_last[allocate_index] <= state == ISSUE_REJECT || (allocate_data && last_word);
    end
  end

  for (genvar i = 0; i < RETURN_DEPTH; i++) begin : g_entry
    logic                  write_header;
    logic [WORD_WIDTH-1:0] stored;

    assign write_header = allocate_header && allocate_index == BUFFER_INDEX'(i);

    nhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_header || (fill && fill_index == BUFFER_INDEX'(i))),
      .scan_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored <= write_header ? WORD_WIDTH'(header_token) : fill_word;
    end

    assign entry_word[i] = stored;
  end

  // packer of header and data DWs into 128-bit beats
  assign head_word = entry_word[head_index];
  assign head_header = entry_header[head_index];
  assign head_low = entry_low[head_index];
  assign head_high = entry_high[head_index];
  assign head_last = entry_last[head_index];
  assign head_token = head_word[$bits(header_token_t)-1:0];

  assign advance = !beat_valid || beat_ready;
  assign pop = entry_ready[head_index] && advance && !flush;

  always_comb begin
    if (head_header) begin
      incoming[0] = {head_token.unsupported ? 3'b000 : 3'b010, 5'b01010, 1'b0, head_token.traffic_class, 6'd0,
                     head_token.attributes, 4'd0, head_token.length};
      incoming[1] = {completer_id, head_token.unsupported ? 3'b001 : 3'b000, 1'b0, head_token.byte_count};
      incoming[2] = {head_token.requester, head_token.tag, 1'b0, head_token.lower_address};
      incoming_count = 3'd3;
    end else begin
      incoming[0] = head_low ? head_word[31:0] : head_word[63:32];
      incoming[1] = head_word[63:32];
      incoming[2] = 32'd0;
      incoming_count = {1'b0, head_low && head_high, head_low != head_high};
    end
  end

  assign total = {1'b0, held_count} + incoming_count;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      if (lane < int'(held_count)) begin
        merged[lane] = held[lane % 3];
      end else if (lane == int'(held_count)) begin
        merged[lane] = incoming[0];
      end else if (lane == int'(held_count) + 1) begin
        merged[lane] = incoming[1];
      end else if (lane == int'(held_count) + 2) begin
        merged[lane] = incoming[2];
      end else begin
        merged[lane] = 32'd0;
      end
    end
  end

  always_comb begin
    emit = 1'b0;
    emit_data = '0;
    emit_first = start_pending;
    emit_last = 1'b0;
    emit_dwords = 2'd3;
    if (flush) begin
      emit = 1'b1;
      emit_data = {96'd0, held[0]};
      emit_first = 1'b0;
      emit_last = 1'b1;
      emit_dwords = 2'd0;
    end else if (pop && total >= 3'd4) begin
      emit = 1'b1;
      emit_data = {merged[3], merged[2], merged[1], merged[0]};
      emit_last = head_last && total == 3'd4;
    end else if (pop && head_last) begin
      emit = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        emit_data[32 * lane +: 32] = lane < int'(total) ? merged[lane] : 32'd0;
      end
      emit_last = 1'b1;
      emit_dwords = total[1:0] - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
      start_pending <= 1'b1;
      flush <= 1'b0;
    end else if (flush && advance) begin
      held_count <= '0;
      start_pending <= 1'b1;
      flush <= 1'b0;
    end else if (pop) begin
      if (total >= 3'd4) begin
        held_count <= total[1:0];
        start_pending <= head_last && total == 3'd4;
        flush <= head_last && total == 3'd5;
      end else if (head_last) begin
        held_count <= '0;
        start_pending <= 1'b1;
      end else begin
        held_count <= total[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (total >= 3'd4) begin
        held[0] <= merged[4];
      end else begin
        held[0] <= merged[0];
        held[1] <= merged[1];
        held[2] <= merged[2];
      end
    end
  end

  // beat register towards the transmit queue
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && emit) begin
      beat_data <= emit_data;
      beat_first <= emit_first;
      beat_last <= emit_last;
      beat_dwords <= emit_dwords;
    end
  end

endmodule
