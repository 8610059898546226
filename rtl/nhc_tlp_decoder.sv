module nhc_tlp_decoder
  import nhc_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          fifo_valid,
  input  rx_entry_t     fifo_entry,
  output logic          fifo_read,

  input  logic [63:11]  sq_base,
  input  logic [63:9]   cq_base,
  input  logic [63:18]  data_base,

  output logic          request_valid,
  output read_request_t request,
  input  logic          request_read,

  output logic          entry_valid,
  output logic [4:0]    entry_index,
  output logic [27:0]   entry_dword,

  output logic          count_unsupported,
  output logic          count_parity
);

  localparam int QUEUE_INDEX = $clog2(REQUEST_DEPTH);

  typedef enum logic [2:0] {
    CLASS_DROP,
    CLASS_UNSUPPORTED,
    CLASS_SUBMISSION,
    CLASS_DATA,
    CLASS_ENTRY
  } tlp_class_t;

  // beat register
  logic      beat_valid;
  rx_entry_t beat;

  // header fields of the beat
  logic [2:0]  format;
  logic [4:0]  tlp_type;
  logic        four_dword;
  logic [31:0] address_high;
  logic [31:2] address_low;
  logic [10:0] length;
  logic        memory;
  logic        non_posted;
  logic [11:0] submission_end;
  logic [11:0] data_end;
  logic [3:0]  first_enables;
  logic [3:0]  last_enables;
  logic [1:0]  first_skip;
  logic [1:0]  last_skip;

  // decoded stage
  logic        decoded_valid;
  logic        decoded_first;
  logic        decoded_last;
  logic [1:0]  decoded_dwords;
  logic        decoded_parity_error;
  logic        decoded_broken;
  logic [27:0] decoded_lane2;
  logic [27:0] decoded_lane3;
  logic        decoded_read;
  logic        decoded_write;
  logic        decoded_non_posted;
  logic        decoded_poisoned;
  logic        decoded_four_dword;
  logic        decoded_length_four;
  logic        decoded_submission;
  logic        decoded_data;
  logic        decoded_completion;
  logic [4:0]  decoded_entry;
  logic [4:0]  decoded_bank;
  logic [10:0] decoded_offset;
  logic [10:0] decoded_length;
  logic [15:0] decoded_requester;
  logic [7:0]  decoded_tag;
  logic [2:0]  decoded_traffic_class;
  logic [1:0]  decoded_attributes;
  logic [1:0]  decoded_first_skip;
  logic [1:0]  decoded_last_skip;

  // tlp state
  logic          discard;
  logic          in_tlp;
  logic          second_beat;
  tlp_class_t    header_class;
  tlp_class_t    current_class;
  tlp_class_t    action_class;
  logic          header_four_dword;
  logic [4:0]    header_entry;
  read_request_t header_request;
  read_request_t current_request;
  read_request_t action_request;
  logic          action;
  logic          entry_shape;
  logic          push;

  // request queue
  logic [QUEUE_INDEX-1:0] queue_write;
  logic [QUEUE_INDEX-1:0] queue_read;
  logic [QUEUE_INDEX:0]   queue_count;
  logic                   pop;
  logic [REQUEST_DEPTH-1:0] queue_clock;
  read_request_t          queue [REQUEST_DEPTH];

  // Pop only while the queue can take a request for every beat in flight,
  // so the stages below never stall.
  assign fifo_read = fifo_valid && (queue_count + (QUEUE_INDEX + 1)'(beat_valid) + (QUEUE_INDEX + 1)'(decoded_valid) < (QUEUE_INDEX + 1)'(REQUEST_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      beat <= fifo_entry;
    end
  end

  // header decode
  assign format = beat.data[31:29];
  assign tlp_type = beat.data[28:24];
  assign four_dword = format[0];
  assign address_high = four_dword ? beat.data[95:64] : 32'd0;
  assign address_low = four_dword ? beat.data[127:98] : beat.data[95:66];
  assign length = {beat.data[9:0] == 10'd0, beat.data[9:0]};
  assign memory = !format[2] && tlp_type == 5'b00000;

  // MRd, MRdLk, IO, configuration and atomic requests
  always_comb begin
    non_posted = 1'b0;
    if (!format[2]) begin
      if (tlp_type == 5'b00000 || tlp_type == 5'b00001) begin
        non_posted = !format[1];
      end else if (tlp_type == 5'b00010 || tlp_type == 5'b00100 || tlp_type == 5'b00101) begin
        non_posted = 1'b1;
      end else if (tlp_type == 5'b01100 || tlp_type == 5'b01101 || tlp_type == 5'b01110) begin
        non_posted = format[1];
      end
    end
  end

  assign submission_end = {3'd0, address_low[10:2]} + {1'b0, length};
  assign data_end = {1'b0, address_low[12:2]} + {1'b0, length};

  // byte enables of a read: a single DW takes both ends from the first DW's
  assign first_enables = beat.data[35:32];
  assign last_enables = length == 11'd1 ? beat.data[35:32] : beat.data[39:36];

  always_comb begin
    casez (first_enables)
      4'b???1: first_skip = 2'd0;
      4'b??10: first_skip = 2'd1;
      4'b?100: first_skip = 2'd2;
      4'b1000: first_skip = 2'd3;
      default: first_skip = 2'd0;
    endcase
  end

  // a one-DW read without enabled bytes still counts one byte
  always_comb begin
    casez (last_enables)
      4'b1???: last_skip = 2'd0;
      4'b01??: last_skip = 2'd1;
      4'b001?: last_skip = 2'd2;
      4'b0001: last_skip = 2'd3;
      default: last_skip = length == 11'd1 ? 2'd3 : 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      decoded_first <= beat.first;
      decoded_last <= beat.last;
      decoded_dwords <= beat.dwords;
      decoded_parity_error <= beat.parity_error;
      decoded_broken <= beat.broken;
      decoded_lane2 <= beat.data[91:64];
      decoded_lane3 <= beat.data[123:96];
      decoded_read <= memory && !format[1];
      decoded_write <= memory && format[1];
      decoded_non_posted <= non_posted;
      decoded_poisoned <= beat.data[14];
      decoded_four_dword <= four_dword;
      decoded_length_four <= length == 11'd4;
      decoded_submission <= {address_high, address_low[31:11]} == sq_base && submission_end <= 12'd512;
      decoded_data <= {address_high, address_low[31:18]} == data_base && data_end <= 12'd2048;
      decoded_completion <= {address_high, address_low[31:9]} == cq_base && address_low[3:2] == 2'b00;
      decoded_entry <= address_low[8:4];
      decoded_bank <= address_low[17:13];
      decoded_offset <= address_low[12:2];
      decoded_length <= length;
      decoded_requester <= beat.data[63:48];
      decoded_tag <= beat.data[47:40];
      decoded_traffic_class <= beat.data[22:20];
      decoded_attributes <= beat.data[13:12];
      decoded_first_skip <= first_skip;
      decoded_last_skip <= last_skip;
    end
  end

  // classification of a start beat
  always_comb begin
    current_class = CLASS_DROP;
    if (decoded_read && !decoded_poisoned && decoded_submission) begin
      current_class = CLASS_SUBMISSION;
    end else if (decoded_read && !decoded_poisoned && decoded_data) begin
      current_class = CLASS_DATA;
    end else if (decoded_non_posted) begin
      current_class = CLASS_UNSUPPORTED;
    end else if (decoded_write && !decoded_poisoned && decoded_completion && decoded_length_four) begin
      current_class = CLASS_ENTRY;
    end
  end

  always_comb begin
    current_request.kind = REQUEST_UNSUPPORTED;
    if (current_class == CLASS_SUBMISSION) begin
      current_request.kind = REQUEST_SUBMISSION;
    end else if (current_class == CLASS_DATA) begin
      current_request.kind = REQUEST_DATA;
    end
    current_request.bank = decoded_bank;
    current_request.offset = current_class == CLASS_SUBMISSION ? {2'b00, decoded_offset[8:0]} : decoded_offset;
    current_request.length = decoded_length;
    current_request.requester = decoded_requester;
    current_request.tag = decoded_tag;
    current_request.traffic_class = decoded_traffic_class;
    current_request.attributes = decoded_attributes;
    current_request.first_skip = decoded_first_skip;
    current_request.last_skip = decoded_last_skip;
  end

  // a start beat inside a TLP ends the old one unseen
  assign action = decoded_valid && !decoded_parity_error && decoded_last
                  && (decoded_first || (in_tlp && !decoded_broken && !discard));
  assign action_request = decoded_first ? current_request : header_request;

  always_comb begin
    if (decoded_first) begin
      action_class = current_class;
    end else begin
      action_class = header_class;
    end
  end

  // a completion entry is exactly two beats, the second holding its last DW
  assign entry_shape = !decoded_first && second_beat
                       && decoded_dwords == (header_four_dword ? 2'd3 : 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      discard <= 1'b1;
      in_tlp <= 1'b0;
      second_beat <= 1'b0;
    end else if (decoded_valid) begin
      if (decoded_parity_error || (decoded_broken && !decoded_first)) begin
        discard <= 1'b1;
        in_tlp <= 1'b0;
      end else if (decoded_first) begin
        discard <= 1'b0;
        in_tlp <= !decoded_last;
        second_beat <= 1'b1;
      end else if (in_tlp && !discard) begin
        in_tlp <= !decoded_last;
        second_beat <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoded_valid && decoded_first) begin
      header_class <= current_class;
      header_request <= current_request;
      header_four_dword <= decoded_four_dword;
      header_entry <= decoded_entry;
    end
  end

  // actions at the last beat
  assign push = action && (action_class == CLASS_SUBMISSION || action_class == CLASS_DATA || action_class == CLASS_UNSUPPORTED);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      count_unsupported <= 1'b0;
      count_parity <= 1'b0;
    end else begin
      entry_valid <= action && action_class == CLASS_ENTRY && entry_shape;
      count_unsupported <= action && (action_class == CLASS_UNSUPPORTED || action_class == CLASS_DROP
                                      || (action_class == CLASS_ENTRY && !entry_shape));
      count_parity <= decoded_valid && decoded_parity_error;
    end
  end

  always_ff @(posedge clk) begin
    if (action) begin
      entry_index <= header_entry;
      entry_dword <= header_four_dword ? decoded_lane3 : decoded_lane2;
    end
  end

  // request queue
  assign pop = request_read && request_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_INDEX + 1)'(push) - (QUEUE_INDEX + 1)'(pop);
    end
  end

  for (genvar i = 0; i < REQUEST_DEPTH; i++) begin : g_queue
    nhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && queue_write == QUEUE_INDEX'(i)),
      .scan_enable (scan_en),
      .gated_clk   (queue_clock[i])
    );

    read_request_t stored;

    always_ff @(posedge queue_clock[i]) begin
      stored <= action_request;
    end

    assign queue[i] = stored;
  end

  assign request_valid = queue_count != '0;
  assign request = queue[queue_read];

endmodule
