module nhc_port
  import nhc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        rx_fclk,
  input  logic                        rx_rst_n,
  input  logic [BUS_WIDTH-1:0]        rx_data,
  output logic                        tx_fclk,
  output logic [BUS_WIDTH-1:0]        tx_data,

  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic                        ring_in_done,
  input  logic                        ring_in_error,
  input  logic [RING_NODE_WIDTH-1:0]  ring_in_node,
  input  logic [RING_ADDR_WIDTH-1:0]  ring_in_addr,
  input  logic [RING_DATA_WIDTH-1:0]  ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_write,
  output logic                        ring_out_done,
  output logic                        ring_out_error,
  output logic [RING_NODE_WIDTH-1:0]  ring_out_node,
  output logic [RING_ADDR_WIDTH-1:0]  ring_out_addr,
  output logic [RING_DATA_WIDTH-1:0]  ring_out_data,

  input  logic [PORT_WIDTH-1:0]       port_id,

  output logic                        rd_req_valid,
  output logic [BANK_WIDTH-1:0]       rd_req_bank,
  output logic [WORD_INDEX_WIDTH-1:0] rd_req_word,
  input  logic                        rd_data_valid,
  input  logic [WORD_WIDTH-1:0]       rd_data,

  input  logic                        unit_valid,
  input  logic [BANK_WIDTH-1:0]       unit_bank,
  input  logic [LBA_WIDTH-1:0]        unit_lba,
  input  logic [SEQ_WIDTH-1:0]        unit_seq,
  output logic                        unit_enable,
  output logic                        bank_free_valid,
  output logic [BANK_WIDTH-1:0]       bank_free_bank,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  // clocks
  logic tx_clk;
  logic tx_phase;

  // synchronized resets, as the synchronizers give them
  logic core_reset_sync;
  logic core_receive_reset_sync;
  logic tx_reset_sync;
  logic rx_reset_sync;
  logic rx_core_reset_sync;
  logic ring_reset_sync;

  // logic resets, one edge later
  logic core_reset_held;
  logic core_receive_reset_held;
  logic rx_reset_held;
  logic ring_reset_held;
  logic core_reset;
  logic receive_reset;
  logic read_reset;
  logic rx_reset;
  logic rx_ready_reset;
  logic ring_reset;

  // receive path
  logic          fifo_full;
  logic          fifo_write;
  rx_entry_t     fifo_write_entry;
  logic          fifo_valid;
  logic          fifo_read;
  rx_entry_t     fifo_read_entry;
  logic          tx_ready;
  logic          rx_ready;
  logic          request_valid;
  read_request_t request;
  logic          request_read;
  logic          entry_valid;
  logic [4:0]    entry_index;
  logic [27:0]   entry_dword;

  // read service and transmit
  logic                  build_valid;
  logic [4:0]            build_entry;
  logic [2:0]            build_word;
  logic [WORD_WIDTH-1:0] build_data;
  logic                  beat_valid;
  logic                  beat_first;
  logic                  beat_last;
  logic [1:0]            beat_dwords;
  logic [127:0]          beat_data;
  logic                  beat_ready;
  logic                  sq_doorbell_pending;
  logic                  sq_doorbell_taken;
  logic                  cq_doorbell_pending;
  logic                  cq_doorbell_taken;
  logic [BANK_SPACE-1:0] bank_owned;

  // registers
  logic                   enable;
  logic [31:0]            nsid;
  logic [63:11]           sq_base;
  logic [63:9]            cq_base;
  logic [63:18]           data_base;
  logic [63:2]            sq_doorbell;
  logic                   sq_doorbell_long;
  logic [1:0]             sq_doorbell_parity;
  logic [63:2]            cq_doorbell;
  logic                   cq_doorbell_long;
  logic [1:0]             cq_doorbell_parity;
  logic [1:0]             max_payload;
  logic [15:0]            completer_id;
  logic                   completer_parity;
  logic [15:0]            nlb;
  logic [3:0]             prinfo;
  logic [1:0]             retry_limit;
  logic                   discard_valid;
  logic [SLOT_WIDTH-1:0]  discard_slot;
  logic                   status_halted;
  logic                   status_error;
  logic                   status_overrun;
  logic [QUEUE_DEPTH-1:0] failed;
  logic [4:0]             sq_tail;
  logic [4:0]             cq_head;
  logic                   cq_phase;
  logic                   count_good;
  logic                   count_errors;
  logic                   count_stale;
  logic                   count_decoder_unsupported;
  logic                   count_generator_unsupported;
  logic                   count_parity;

  // The flow stitches the four scan chains of core_clk, tx_clk, rx_fclk and
  // ring_clk. Until then each chain input passes straight through.
  assign scan_out = scan_in;

  nhc_tx_clock u_tx_clock (
    .core_clk   (core_clk),
    .core_reset (core_reset_sync),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tx_clk     (tx_clk),
    .tx_fclk    (tx_fclk),
    .tx_phase   (tx_phase)
  );

  // reset synchronizers
  nhc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .raw_reset_n (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset_sync)
  );

  nhc_reset_sync u_core_receive_reset_sync (
    .clk         (core_clk),
    .raw_reset_n (rx_rst_n),
    .test_mode   (test_mode),
    .reset       (core_receive_reset_sync)
  );

  nhc_reset_sync u_tx_reset_sync (
    .clk         (tx_clk),
    .raw_reset_n (core_rst_n),
    .test_mode   (test_mode),
    .reset       (tx_reset_sync)
  );

  nhc_reset_sync u_rx_reset_sync (
    .clk         (rx_fclk),
    .raw_reset_n (rx_rst_n),
    .test_mode   (test_mode),
    .reset       (rx_reset_sync)
  );

  nhc_reset_sync u_rx_core_reset_sync (
    .clk         (rx_fclk),
    .raw_reset_n (core_rst_n),
    .test_mode   (test_mode),
    .reset       (rx_core_reset_sync)
  );

  nhc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .raw_reset_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset       (ring_reset_sync)
  );

  // Handshake outputs take the synchronizer outputs directly. The logic
  // behind them is reset from the following edge, through these registers,
  // which test_mode also holds inactive.
  always_ff @(posedge core_clk) begin
    core_reset_held <= core_reset_sync;
    core_receive_reset_held <= core_receive_reset_sync;
  end

  always_ff @(posedge rx_fclk) begin
    rx_reset_held <= rx_reset_sync || rx_core_reset_sync;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_held <= ring_reset_sync;
  end

  assign core_reset = core_reset_held && !test_mode;
  assign receive_reset = core_receive_reset_held && !test_mode;
  assign read_reset = core_reset || receive_reset;
  assign rx_reset = rx_reset_held && !test_mode;
  assign rx_ready_reset = rx_reset_sync || rx_core_reset_sync;
  assign ring_reset = ring_reset_held && !test_mode;

  // receive
  nhc_rx_capture u_rx_capture (
    .rx_fclk    (rx_fclk),
    .reset      (rx_reset),
    .rx_data    (rx_data),
    .tx_clk     (tx_clk),
    .tx_ready   (tx_ready),
    .fifo_full  (fifo_full),
    .fifo_write (fifo_write),
    .fifo_entry (fifo_write_entry)
  );

  nhc_async_fifo #(
    .WIDTH          ($bits(rx_entry_t)),
    .DEPTH          (RX_FIFO_DEPTH),
    .READY_MIN_FREE (RX_READY_MIN_FREE)
  ) u_rx_fifo (
    .scan_en      (scan_en),
    .write_clk    (rx_fclk),
    .write_reset  (rx_reset),
    .ready_reset  (rx_ready_reset),
    .write_enable (fifo_write),
    .write_data   (fifo_write_entry),
    .write_full   (fifo_full),
    .tx_clk       (tx_clk),
    .tx_ready     (rx_ready),
    .read_clk     (core_clk),
    .read_reset   (read_reset),
    .read_enable  (fifo_read),
    .read_valid   (fifo_valid),
    .read_data    (fifo_read_entry)
  );

  nhc_tlp_decoder u_decoder (
    .clk               (core_clk),
    .reset             (read_reset),
    .scan_en           (scan_en),
    .fifo_valid        (fifo_valid),
    .fifo_entry        (fifo_read_entry),
    .fifo_read         (fifo_read),
    .sq_base           (sq_base),
    .cq_base           (cq_base),
    .data_base         (data_base),
    .request_valid     (request_valid),
    .request           (request),
    .request_read      (request_read),
    .entry_valid       (entry_valid),
    .entry_index       (entry_index),
    .entry_dword       (entry_dword),
    .count_unsupported (count_decoder_unsupported),
    .count_parity      (count_parity)
  );

  // queues and slots
  nhc_queue_engine u_queue_engine (
    .clk                 (core_clk),
    .reset               (core_reset),
    .output_reset        (core_reset_sync),
    .receive_reset       (receive_reset),
    .scan_en             (scan_en),
    .unit_valid          (unit_valid),
    .unit_bank           (unit_bank),
    .unit_lba            (unit_lba),
    .unit_seq            (unit_seq),
    .unit_enable         (unit_enable),
    .bank_free_valid     (bank_free_valid),
    .bank_free_bank      (bank_free_bank),
    .bank_owned          (bank_owned),
    .enable              (enable),
    .nsid                (nsid),
    .data_base           (data_base),
    .nlb                 (nlb),
    .prinfo              (prinfo),
    .retry_limit         (retry_limit),
    .discard_valid       (discard_valid),
    .discard_slot        (discard_slot),
    .status_halted       (status_halted),
    .status_error        (status_error),
    .status_overrun      (status_overrun),
    .failed              (failed),
    .sq_tail             (sq_tail),
    .cq_head             (cq_head),
    .cq_phase            (cq_phase),
    .entry_valid         (entry_valid),
    .entry_index         (entry_index),
    .entry_dword         (entry_dword),
    .build_valid         (build_valid),
    .build_entry         (build_entry),
    .build_word          (build_word),
    .build_data          (build_data),
    .sq_doorbell_pending (sq_doorbell_pending),
    .sq_doorbell_taken   (sq_doorbell_taken),
    .cq_doorbell_pending (cq_doorbell_pending),
    .cq_doorbell_taken   (cq_doorbell_taken),
    .count_good          (count_good),
    .count_errors        (count_errors),
    .count_stale         (count_stale)
  );

  // read service
  nhc_completion_generator u_generator (
    .clk               (core_clk),
    .reset             (core_reset),
    .output_reset      (core_reset_sync),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request           (request),
    .request_read      (request_read),
    .max_payload       (max_payload),
    .completer_id      (completer_id),
    .bank_owned        (bank_owned),
    .rd_req_valid      (rd_req_valid),
    .rd_req_bank       (rd_req_bank),
    .rd_req_word       (rd_req_word),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .build_valid       (build_valid),
    .build_entry       (build_entry),
    .build_word        (build_word),
    .build_data        (build_data),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_dwords       (beat_dwords),
    .beat_data         (beat_data),
    .beat_ready        (beat_ready),
    .count_unsupported (count_generator_unsupported)
  );

  // transmit
  nhc_tx_assembler u_tx_assembler (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .tx_phase            (tx_phase),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_dwords         (beat_dwords),
    .beat_data           (beat_data),
    .beat_ready          (beat_ready),
    .sq_doorbell_pending (sq_doorbell_pending),
    .sq_tail             (sq_tail),
    .sq_doorbell_taken   (sq_doorbell_taken),
    .cq_doorbell_pending (cq_doorbell_pending),
    .cq_head             (cq_head),
    .cq_doorbell_taken   (cq_doorbell_taken),
    .sq_doorbell         (sq_doorbell),
    .sq_doorbell_long    (sq_doorbell_long),
    .sq_doorbell_parity  (sq_doorbell_parity),
    .cq_doorbell         (cq_doorbell),
    .cq_doorbell_long    (cq_doorbell_long),
    .cq_doorbell_parity  (cq_doorbell_parity),
    .completer_id        (completer_id),
    .completer_parity    (completer_parity),
    .tx_clk              (tx_clk),
    .tx_reset            (tx_reset_sync),
    .tx_ready            (tx_ready),
    .rx_ready            (rx_ready),
    .tx_data             (tx_data)
  );

  // register ring
  nhc_port_ring_node u_ring_node (
    .ring_clk                    (ring_clk),
    .ring_reset                  (ring_reset),
    .ring_output_reset           (ring_reset_sync),
    .ring_in_valid               (ring_in_valid),
    .ring_in_write               (ring_in_write),
    .ring_in_done                (ring_in_done),
    .ring_in_error               (ring_in_error),
    .ring_in_node                (ring_in_node),
    .ring_in_addr                (ring_in_addr),
    .ring_in_data                (ring_in_data),
    .ring_out_valid              (ring_out_valid),
    .ring_out_write              (ring_out_write),
    .ring_out_done               (ring_out_done),
    .ring_out_error              (ring_out_error),
    .ring_out_node               (ring_out_node),
    .ring_out_addr               (ring_out_addr),
    .ring_out_data               (ring_out_data),
    .core_clk                    (core_clk),
    .core_reset                  (core_reset),
    .core_output_reset           (core_reset_sync),
    .port_id                     (port_id),
    .enable                      (enable),
    .nsid                        (nsid),
    .sq_base                     (sq_base),
    .cq_base                     (cq_base),
    .data_base                   (data_base),
    .sq_doorbell                 (sq_doorbell),
    .sq_doorbell_long            (sq_doorbell_long),
    .sq_doorbell_parity          (sq_doorbell_parity),
    .cq_doorbell                 (cq_doorbell),
    .cq_doorbell_long            (cq_doorbell_long),
    .cq_doorbell_parity          (cq_doorbell_parity),
    .max_payload                 (max_payload),
    .completer_id                (completer_id),
    .completer_parity            (completer_parity),
    .nlb                         (nlb),
    .prinfo                      (prinfo),
    .retry_limit                 (retry_limit),
    .discard_valid               (discard_valid),
    .discard_slot                (discard_slot),
    .status_halted               (status_halted),
    .status_error                (status_error),
    .status_overrun              (status_overrun),
    .failed                      (failed),
    .sq_tail                     (sq_tail),
    .cq_head                     (cq_head),
    .cq_phase                    (cq_phase),
    .count_good                  (count_good),
    .count_errors                (count_errors),
    .count_stale                 (count_stale),
    .count_decoder_unsupported   (count_decoder_unsupported),
    .count_generator_unsupported (count_generator_unsupported),
    .count_parity                (count_parity)
  );

endmodule
