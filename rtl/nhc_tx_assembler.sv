module nhc_tx_assembler
  import nhc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 tx_phase,

  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic [1:0]           beat_dwords,
  input  logic [127:0]         beat_data,
  output logic                 beat_ready,

  input  logic                 sq_doorbell_pending,
  input  logic [4:0]           sq_tail,
  output logic                 sq_doorbell_taken,
  input  logic                 cq_doorbell_pending,
  input  logic [4:0]           cq_head,
  output logic                 cq_doorbell_taken,
  input  logic [63:2]          sq_doorbell,
  input  logic                 sq_doorbell_long,
  input  logic [1:0]           sq_doorbell_parity,
  input  logic [63:2]          cq_doorbell,
  input  logic                 cq_doorbell_long,
  input  logic [1:0]           cq_doorbell_parity,
  input  logic [15:0]          completer_id,
  input  logic                 completer_parity,

  input  logic                 tx_clk,
  input  logic                 tx_reset,
  input  logic                 tx_ready,
  input  logic                 rx_ready,
  output logic [BUS_WIDTH-1:0] tx_data
);

  localparam int QUEUE_INDEX = $clog2(TX_QUEUE_DEPTH);

  typedef struct packed {
    logic [3:0]   parity;
    logic [1:0]   dwords;
    logic         last;
    logic         first;
    logic [127:0] data;
  } tx_entry_t;

  typedef enum logic [1:0] {
    SEND_BOUNDARY,
    SEND_COMPLETION,
    SEND_DOORBELL
  } send_state_t;

  // completion queue
  logic [QUEUE_INDEX-1:0]    write_index;
  logic [QUEUE_INDEX-1:0]    read_index;
  logic [QUEUE_INDEX:0]      count;
  logic                      push;
  logic                      pop;
  tx_entry_t                 incoming;
  tx_entry_t                 head;
  logic [TX_QUEUE_DEPTH-1:0] entry_clock;
  tx_entry_t                 entries [TX_QUEUE_DEPTH];

  // sequencer
  send_state_t state;
  logic        choose_cq;
  logic        last_cq;
  logic        ring;
  logic        head_startable;
  logic [63:2] doorbell_address;
  logic [4:0]  doorbell_value;
  logic        doorbell_long;
  logic [1:0]  doorbell_parity;
  logic [31:0] doorbell_dword [4];
  logic [3:0]  doorbell_dword_parity;
  logic [4:0]  held_value;
  tx_entry_t   next_beat;
  logic        next_valid;

  // beat register, one beat for each tx_clk cycle
  tx_entry_t   out_beat;
  logic        out_valid;
  logic        out_side_parity;

  // queue of complete beats, DW parity added on entry
  assign beat_ready = count != (QUEUE_INDEX + 1)'(TX_QUEUE_DEPTH);
  assign push = beat_valid && beat_ready;

  assign incoming.data = beat_data;
  assign incoming.first = beat_first;
  assign incoming.last = beat_last;
  assign incoming.dwords = beat_dwords;
  assign incoming.parity[0] = ^beat_data[31:0];
  assign incoming.parity[1] = ^beat_data[63:32];
  assign incoming.parity[2] = ^beat_data[95:64];
  assign incoming.parity[3] = ^beat_data[127:96];

  for (genvar i = 0; i < TX_QUEUE_DEPTH; i++) begin : g_entry
    nhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == QUEUE_INDEX'(i)),
      .scan_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    tx_entry_t stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= incoming;
    end

    assign entries[i] = stored;
  end

  assign head = entries[read_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (QUEUE_INDEX + 1)'(push) - (QUEUE_INDEX + 1)'(pop);
    end
  end

  // A completion starts with two beats queued, or whole, so that its beats
  // follow each other without a gap at the generator's rate.
  assign head_startable = count != '0 && head.first && (head.last || count >= (QUEUE_INDEX + 1)'(2));

  // doorbells, round robin between the two kinds
  assign ring = sq_doorbell_pending || cq_doorbell_pending;
  assign choose_cq = cq_doorbell_pending && (!sq_doorbell_pending || !last_cq);
  assign doorbell_address = choose_cq ? cq_doorbell : sq_doorbell;
  assign doorbell_value = choose_cq ? cq_head : sq_tail;
  assign doorbell_long = choose_cq ? cq_doorbell_long : sq_doorbell_long;
  assign doorbell_parity = choose_cq ? cq_doorbell_parity : sq_doorbell_parity;

  assign doorbell_dword[0] = doorbell_long ? 32'h6000_0001 : 32'h4000_0001;
  assign doorbell_dword[1] = {completer_id, 8'h00, 8'h0f};
  assign doorbell_dword[2] = doorbell_long ? doorbell_address[63:32] : {doorbell_address[31:2], 2'b00};
  assign doorbell_dword[3] = doorbell_long ? {doorbell_address[31:2], 2'b00} : {27'd0, doorbell_value};
  assign doorbell_dword_parity[0] = doorbell_long;
  assign doorbell_dword_parity[1] = completer_parity;
  assign doorbell_dword_parity[2] = doorbell_long ? doorbell_parity[1] : doorbell_parity[0];
  assign doorbell_dword_parity[3] = doorbell_long ? doorbell_parity[0] : ^doorbell_value;

  // decision in the core cycle after each tx_clk edge
  always_comb begin
    next_beat = '0;
    next_valid = 1'b0;
    pop = 1'b0;
    sq_doorbell_taken = 1'b0;
    cq_doorbell_taken = 1'b0;
    if (tx_phase && tx_ready) begin
      case (state)
        SEND_BOUNDARY: begin
          if (ring) begin
            next_valid = 1'b1;
            next_beat.data = {doorbell_dword[3], doorbell_dword[2], doorbell_dword[1], doorbell_dword[0]};
            next_beat.first = 1'b1;
            next_beat.last = !doorbell_long;
            next_beat.dwords = 2'd3;
            next_beat.parity = doorbell_dword_parity;
            sq_doorbell_taken = !choose_cq;
            cq_doorbell_taken = choose_cq;
          end else if (head_startable) begin
            next_valid = 1'b1;
            next_beat = head;
            pop = 1'b1;
          end
        end
        SEND_COMPLETION: begin
          if (count != '0) begin
            next_valid = 1'b1;
            next_beat = head;
            pop = 1'b1;
          end
        end
        default: begin
          next_valid = 1'b1;
          next_beat.data = {96'd0, 27'd0, held_value};
          next_beat.last = 1'b1;
          next_beat.dwords = 2'd0;
          next_beat.parity = {3'b000, ^held_value};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SEND_BOUNDARY;
      last_cq <= 1'b0;
    end else if (tx_phase && tx_ready) begin
      case (state)
        SEND_BOUNDARY: begin
          if (ring) begin
            last_cq <= choose_cq;
          end
          if (ring && doorbell_long) begin
            state <= SEND_DOORBELL;
          end else if (!ring && head_startable && !head.last) begin
            state <= SEND_COMPLETION;
          end
        end
        SEND_COMPLETION: begin
          if (count != '0 && head.last) begin
            state <= SEND_BOUNDARY;
          end
        end
        default: begin
          state <= SEND_BOUNDARY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tx_phase && tx_ready && state == SEND_BOUNDARY && ring) begin
      held_value <= doorbell_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_beat <= '0;
      out_valid <= 1'b0;
      out_side_parity <= 1'b0;
    end else if (tx_phase) begin
      out_beat <= next_beat;
      out_valid <= next_valid;
      out_side_parity <= ^{next_valid, next_beat.first, next_beat.last, next_beat.dwords};
    end
  end

  // tx pin register, where the receive ready joins the beat
  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      tx_data <= '0;
    end else begin
      tx_data[BUS_DATA_WIDTH-1:0] <= out_beat.data;
      tx_data[SIDE_VALID] <= out_valid;
      tx_data[SIDE_START] <= out_beat.first;
      tx_data[SIDE_END] <= out_beat.last;
      tx_data[SIDE_DWORDS_LOW +: 2] <= out_beat.dwords;
      tx_data[SIDE_READY] <= rx_ready;
      tx_data[SIDE_PARITY-1:SIDE_READY+1] <= '0;
      tx_data[SIDE_PARITY] <= out_side_parity ^ rx_ready;
      tx_data[DW_PARITY_LOW +: 4] <= out_beat.parity;
    end
  end

endmodule
