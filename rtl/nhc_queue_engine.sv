module nhc_queue_engine
  import nhc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         output_reset,
  input  logic                         receive_reset,
  input  logic                         scan_en,

  input  logic                         unit_valid,
  input  logic [BANK_WIDTH-1:0]        unit_bank,
  input  logic [LBA_WIDTH-1:0]         unit_lba,
  input  logic [SEQ_WIDTH-1:0]         unit_seq,
  output logic                         unit_enable,
  output logic                         bank_free_valid,
  output logic [BANK_WIDTH-1:0]        bank_free_bank,
  output logic [BANK_SPACE-1:0]        bank_owned,

  input  logic                         enable,
  input  logic [31:0]                  nsid,
  input  logic [63:18]                 data_base,
  input  logic [15:0]                  nlb,
  input  logic [3:0]                   prinfo,
  input  logic [1:0]                   retry_limit,
  input  logic                         discard_valid,
  input  logic [SLOT_WIDTH-1:0]        discard_slot,

  output logic                         status_halted,
  output logic                         status_error,
  output logic                         status_overrun,
  output logic [QUEUE_DEPTH-1:0]       failed,
  output logic [QUEUE_INDEX_WIDTH-1:0] sq_tail,
  output logic [QUEUE_INDEX_WIDTH-1:0] cq_head,
  output logic                         cq_phase,

  input  logic                         entry_valid,
  input  logic [QUEUE_INDEX_WIDTH-1:0] entry_index,
  input  logic [27:0]                  entry_dword,

  input  logic                         build_valid,
  input  logic [QUEUE_INDEX_WIDTH-1:0] build_entry,
  input  logic [2:0]                   build_word,
  output logic [WORD_WIDTH-1:0]        build_data,

  output logic                         sq_doorbell_pending,
  input  logic                         sq_doorbell_taken,
  output logic                         cq_doorbell_pending,
  input  logic                         cq_doorbell_taken,

  output logic                         count_good,
  output logic                         count_errors,
  output logic                         count_stale
);

  localparam int BUILD_STAGES = READ_LATENCY - 1;

  typedef struct packed {
    logic [SEQ_WIDTH-1:0]  seq;
    logic [LBA_WIDTH-1:0]  lba;
    logic [BANK_WIDTH-1:0] bank;
  } unit_t;

  // lowest set bit, with a log-depth prefix so that no ripple chain forms
  function automatic logic [QUEUE_DEPTH-1:0] lowest(input logic [QUEUE_DEPTH-1:0] candidates);
    logic [QUEUE_DEPTH-1:0] below;
    below = candidates << 1;
    for (int step = 1; step < QUEUE_DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return candidates & ~below;
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] encode(input logic [QUEUE_DEPTH-1:0] select);
    logic [SLOT_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (select[i]) begin
        index = index | SLOT_WIDTH'(i);
      end
    end
    return index;
  endfunction

  // descriptor input register
  logic                      descriptor_valid;
  unit_t                     descriptor;

  // slot table
  logic [QUEUE_DEPTH-1:0]      busy;
  logic [QUEUE_DEPTH-1:0]      submitted;
  logic [QUEUE_DEPTH-1:0]      failed_slot;
  logic [GENERATION_WIDTH-1:0] generation [QUEUE_DEPTH];
  logic [1:0]                  retry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]      unit_clock;
  unit_t                       slot_unit [QUEUE_DEPTH];
  logic [BANK_WIDTH-1:0]       slot_bank [QUEUE_DEPTH];
  logic [SLOT_WIDTH-1:0]       sq_map [QUEUE_ENTRIES];
  logic                        map_write;
  logic [QUEUE_INDEX_WIDTH-1:0] map_index;
  logic [SLOT_WIDTH-1:0]       map_slot;

  // port state
  logic enabled;
  logic halted;
  logic active;
  logic enable_edge;
  logic sq_doorbell;
  logic cq_doorbell;
  logic discard_held;
  logic [SLOT_WIDTH-1:0] discard_held_slot;

  // this cycle's writers
  logic                         take;
  logic [QUEUE_DEPTH-1:0]       take_select;
  logic                         overrun;
  logic [QUEUE_DEPTH-1:0]       pending;
  logic                         submit;
  logic [QUEUE_DEPTH-1:0]       submit_select;
  logic [SLOT_WIDTH-1:0]        submit_slot;
  logic [15:0]                  entry_id;
  logic [SLOT_WIDTH-1:0]        retire_slot;
  logic                         at_head;
  logic                         advance;
  logic                         matched;
  logic                         entry_good;
  logic                         retire_good;
  logic                         retire_error;
  logic                         retry_left;
  logic                         discard_ready;
  logic                         discard_frees;
  logic [QUEUE_INDEX_WIDTH-1:0] cq_head_next;

  // entry builder
  logic [BUILD_STAGES-1:0] build_stage_valid;
  logic [SLOT_WIDTH-1:0]   build_slot [BUILD_STAGES];
  logic [2:0]              build_stage_word [BUILD_STAGES];
  logic [SLOT_WIDTH-1:0]   read_slot;
  logic [2:0]              read_word;
  unit_t                   read_unit;
  logic [15:0]             read_id;
  logic [WORD_WIDTH-1:0]   entry_word;

  // descriptors are registered at the port before they are used
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= unit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_valid) begin
      descriptor.bank <= unit_bank;
      descriptor.lba <= unit_lba;
      descriptor.seq <= unit_seq;
    end
  end

  // enable and halt
  assign active = enabled && !halted;
  assign enable_edge = enable && !enabled;

  always_ff @(posedge clk) begin
    if (reset) begin
      enabled <= 1'b0;
      halted <= 1'b0;
    end else begin
      enabled <= enable;
      if (receive_reset) begin
        halted <= 1'b1;
      end else if (enable_edge) begin
        halted <= 1'b0;
      end
    end
  end

  // Every writer reads the table as it stood at the start of the cycle and
  // selects slots in its own state, so their targets never overlap.
  assign take = descriptor_valid && !(&busy);
  assign take_select = take ? lowest(~busy) : '0;
  assign overrun = descriptor_valid && (&busy);

  assign pending = busy & ~submitted & ~failed_slot;
  assign submit = active && (|pending);
  assign submit_select = submit ? lowest(pending) : '0;
  assign submit_slot = encode(submit_select);

  // retire by head, phase and the full command ID of a submitted slot
  assign entry_id = entry_dword[15:0];
  assign retire_slot = entry_id[SLOT_WIDTH-1:0];
  assign at_head = entry_index == cq_head && entry_dword[16] == cq_phase;
  assign advance = entry_valid && active && at_head;
  assign matched = busy[retire_slot] && submitted[retire_slot]
                   && generation[retire_slot] == entry_id[15:SLOT_WIDTH];
  assign entry_good = entry_dword[27:17] == 11'd0;
  assign retire_good = advance && matched && entry_good;
  assign retire_error = advance && matched && !entry_good;
  assign retry_left = retry[retire_slot] < retry_limit;
  assign cq_head_next = cq_head + 1'b1;

  // a discard waits while a good completion holds the bank-free output
  assign discard_ready = discard_held && !retire_good;
  assign discard_frees = discard_ready && busy[discard_held_slot] && failed_slot[discard_held_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      discard_held <= 1'b0;
    end else if (discard_valid) begin
      discard_held <= 1'b1;
    end else if (discard_ready) begin
      discard_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (discard_valid) begin
      discard_held_slot <= discard_slot;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      submitted <= '0;
      failed_slot <= '0;
    end else begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        if (take_select[s]) begin
          busy[s] <= 1'b1;
          submitted[s] <= 1'b0;
          failed_slot[s] <= 1'b0;
        end
        if (submit_select[s]) begin
          submitted[s] <= 1'b1;
        end
        if (retire_good && retire_slot == SLOT_WIDTH'(s)) begin
          busy[s] <= 1'b0;
          submitted[s] <= 1'b0;
        end
        if (retire_error && retire_slot == SLOT_WIDTH'(s)) begin
          submitted[s] <= 1'b0;
          failed_slot[s] <= !retry_left;
        end
        if (discard_frees && discard_held_slot == SLOT_WIDTH'(s)) begin
          busy[s] <= 1'b0;
          failed_slot[s] <= 1'b0;
        end
        // the enable edge comes last and makes every kept slot pending
        if (enable_edge) begin
          submitted[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        generation[s] <= '0;
        retry[s] <= '0;
      end
    end else begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        if (submit_select[s]) begin
          generation[s] <= generation[s] + 1'b1;
        end
        if (take_select[s]) begin
          retry[s] <= '0;
        end else if (retire_error && retry_left && retire_slot == SLOT_WIDTH'(s)) begin
          retry[s] <= retry[s] + 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_slot
    unit_t stored;

    nhc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_select[s]),
      .scan_enable (scan_en),
      .gated_clk   (unit_clock[s])
    );

    always_ff @(posedge unit_clock[s]) begin
      stored <= descriptor;
    end

    assign slot_unit[s] = stored;
    assign slot_bank[s] = stored.bank;
  end

  assign failed = failed_slot;

  // The SQ map is written one cycle after the submission, which is still
  // before the doorbell that announces the entry can reach the tx pins.
  always_ff @(posedge clk) begin
    if (reset) begin
      map_write <= 1'b0;
    end else begin
      map_write <= submit;
    end
  end

  always_ff @(posedge clk) begin
    if (submit) begin
      map_index <= sq_tail;
      map_slot <= submit_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (map_write) begin
      sq_map[map_index] <= map_slot;
    end
  end

  // SQ tail

  always_ff @(posedge clk) begin
    if (reset) begin
      sq_tail <= '0;
    end else if (enable_edge) begin
      sq_tail <= '0;
    end else if (submit) begin
      sq_tail <= sq_tail + 1'b1;
    end
  end

  // CQ head and expected phase
  always_ff @(posedge clk) begin
    if (reset) begin
      cq_head <= '0;
      cq_phase <= 1'b0;
    end else if (enable_edge) begin
      cq_head <= '0;
      cq_phase <= 1'b1;
    end else if (advance) begin
      cq_head <= cq_head_next;
      if (cq_head_next == '0) begin
        cq_phase <= !cq_phase;
      end
    end
  end

  // a new doorbell setting wins over the take of the old value
  always_ff @(posedge clk) begin
    if (reset) begin
      sq_doorbell <= 1'b0;
      cq_doorbell <= 1'b0;
    end else if (receive_reset || enable_edge) begin
      sq_doorbell <= 1'b0;
      cq_doorbell <= 1'b0;
    end else begin
      if (submit) begin
        sq_doorbell <= 1'b1;
      end else if (sq_doorbell_taken) begin
        sq_doorbell <= 1'b0;
      end
      if (advance) begin
        cq_doorbell <= 1'b1;
      end else if (cq_doorbell_taken) begin
        cq_doorbell <= 1'b0;
      end
    end
  end

  assign sq_doorbell_pending = sq_doorbell && active;
  assign cq_doorbell_pending = cq_doorbell && active;

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      status_error <= 1'b0;
      status_overrun <= 1'b0;
    end else begin
      if (enable_edge) begin
        status_error <= 1'b0;
      end else if (retire_error) begin
        status_error <= 1'b1;
      end
      if (overrun) begin
        status_overrun <= 1'b1;
      end
    end
  end

  assign status_halted = halted;

  // entries that find the port disabled or halted are stale
  always_ff @(posedge clk) begin
    if (reset) begin
      count_good <= 1'b0;
      count_errors <= 1'b0;
      count_stale <= 1'b0;
    end else begin
      count_good <= retire_good;
      count_errors <= retire_error;
      count_stale <= entry_valid && !(advance && matched);
    end
  end

  // outputs towards the top
  always_ff @(posedge clk) begin
    if (output_reset) begin
      unit_enable <= 1'b0;
      bank_free_valid <= 1'b0;
    end else begin
      unit_enable <= active;
      bank_free_valid <= retire_good || discard_frees;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_good) begin
      bank_free_bank <= slot_bank[retire_slot];
    end else if (discard_frees) begin
      bank_free_bank <= slot_bank[discard_held_slot];
    end
  end

  // banks held by any slot, for the completion generator's ownership check
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_owned <= '0;
    end else begin
      for (int b = 0; b < BANK_SPACE; b++) begin
        bank_owned[b] <= 1'b0;
        for (int s = 0; s < QUEUE_DEPTH; s++) begin
          if (busy[s] && slot_bank[s] == BANK_WIDTH'(b)) begin
            bank_owned[b] <= 1'b1;
          end
        end
      end
    end
  end

  // The entry builder reads the map at once and the slot READ_LATENCY - 1
  // cycles later, so that the word leaves its register with the crossbar's timing.
  always_ff @(posedge clk) begin
    if (reset) begin
      build_stage_valid <= '0;
    end else begin
      build_stage_valid <= {build_stage_valid[BUILD_STAGES-2:0], build_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (build_valid) begin
      build_slot[0] <= sq_map[build_entry];
      build_stage_word[0] <= build_word;
    end
    for (int i = 1; i < BUILD_STAGES; i++) begin
      if (build_stage_valid[i-1]) begin
        build_slot[i] <= build_slot[i-1];
        build_stage_word[i] <= build_stage_word[i-1];
      end
    end
  end

  assign read_slot = build_slot[BUILD_STAGES-1];
  assign read_word = build_stage_word[BUILD_STAGES-1];
  assign read_unit = slot_unit[read_slot];
  assign read_id = {generation[read_slot], read_slot};

  always_comb begin
    case (read_word)
      3'd0: entry_word = {nsid, read_id, 16'h0001};
      3'd3: entry_word = {data_base, read_unit.bank, 13'd0};
      3'd4: entry_word = {data_base, read_unit.bank, 1'b1, 12'd0};
      3'd5: entry_word = {16'd0, read_unit.lba};
      3'd6: entry_word = {32'd0, 2'b00, prinfo, 10'd0, nlb};
      3'd7: entry_word = {16'hffff, read_unit.seq[15:0], read_unit.seq[47:16]};
      default: entry_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (build_stage_valid[BUILD_STAGES-1]) begin
      build_data <= entry_word;
    end
  end

endmodule
