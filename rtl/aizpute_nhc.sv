module aizpute_nhc
  import nhc_pkg::*;
#(
  parameter int BANKS = NUM_BANKS
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // record stream
  input  logic [BEAT_WIDTH-1:0] ingest_data,
  input  logic                  ingest_valid,
  output logic                  ingest_ready,

  // port 0
  input  logic                  p0_rx_fclk,
  input  logic                  p0_rx_rst_n,
  input  logic [BUS_WIDTH-1:0]  p0_rx_data,
  output logic                  p0_tx_fclk,
  output logic [BUS_WIDTH-1:0]  p0_tx_data,

  // port 1
  input  logic                  p1_rx_fclk,
  input  logic                  p1_rx_rst_n,
  input  logic [BUS_WIDTH-1:0]  p1_rx_data,
  output logic                  p1_tx_fclk,
  output logic [BUS_WIDTH-1:0]  p1_tx_data,

  // port 2
  input  logic                  p2_rx_fclk,
  input  logic                  p2_rx_rst_n,
  input  logic [BUS_WIDTH-1:0]  p2_rx_data,
  output logic                  p2_tx_fclk,
  output logic [BUS_WIDTH-1:0]  p2_tx_data,

  // port 3
  input  logic                  p3_rx_fclk,
  input  logic                  p3_rx_rst_n,
  input  logic [BUS_WIDTH-1:0]  p3_rx_data,
  output logic                  p3_tx_fclk,
  output logic [BUS_WIDTH-1:0]  p3_tx_data,

  // port 4
  input  logic                  p4_rx_fclk,
  input  logic                  p4_rx_rst_n,
  input  logic [BUS_WIDTH-1:0]  p4_rx_data,
  output logic                  p4_tx_fclk,
  output logic [BUS_WIDTH-1:0]  p4_tx_data,

  // port 5
  input  logic                  p5_rx_fclk,
  input  logic                  p5_rx_rst_n,
  input  logic [BUS_WIDTH-1:0]  p5_rx_data,
  output logic                  p5_tx_fclk,
  output logic [BUS_WIDTH-1:0]  p5_tx_data,

  // port 6
  input  logic                  p6_rx_fclk,
  input  logic                  p6_rx_rst_n,
  input  logic [BUS_WIDTH-1:0]  p6_rx_data,
  output logic                  p6_tx_fclk,
  output logic [BUS_WIDTH-1:0]  p6_tx_data,

  // port 7
  input  logic                  p7_rx_fclk,
  input  logic                  p7_rx_rst_n,
  input  logic [BUS_WIDTH-1:0]  p7_rx_data,
  output logic                  p7_tx_fclk,
  output logic [BUS_WIDTH-1:0]  p7_tx_data,

  // register ring
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_write,
  input  logic                  ring_in_done,
  input  logic                  ring_in_error,
  input  logic [3:0]            ring_in_node,
  input  logic [7:0]            ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_write,
  output logic                  ring_out_done,
  output logic                  ring_out_error,
  output logic [3:0]            ring_out_node,
  output logic [7:0]            ring_out_addr,
  output logic [31:0]           ring_out_data,

  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // floorplan order of the bank pairs, used to build the return lanes
  localparam int PAIRS = bank_pairs(BANKS);
  localparam int FLAG_COPIES = 4;

  function automatic int pair_column(int pair);
    return bank_column(2 * pair, BANKS);
  endfunction

  // The strip is split at its centre. For each port the half that it sits
  // under is near, and the other half is far.
  localparam int HALF_PORTS = NUM_PORTS / 2;

  // The descriptor bus has one launch copy for each half: u_port0 to
  // u_port3 read copy 0 and u_port4 to u_port7 copy 1.
  localparam int DESCRIPTOR_COPIES = 2;

  function automatic bit pair_is_west(int pair);
    return pair_column(pair) < HALF_PORTS;
  endfunction

  function automatic bit port_is_west(int port);
    return port < HALF_PORTS;
  endfunction

  function automatic bit is_near(int pair, int port);
    return pair_is_west(pair) == port_is_west(port);
  endfunction

  function automatic int west_pair_count();
    int count;
    count = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair_is_west(pair)) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int WEST_PAIRS = west_pair_count();
  localparam int WEST_BANKS = 2 * WEST_PAIRS;

  // near lanes end in the port's slice
  function automatic int last_pair_west_of(int port);
    int found;
    found = -1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (is_near(pair, port) && pair_column(pair) < port) begin
        found = pair;
      end
    end
    return found;
  endfunction

  function automatic int first_pair_east_of(int port);
    int found;
    found = PAIRS;
    for (int pair = PAIRS - 1; pair >= 0; pair--) begin
      if (is_near(pair, port) && pair_column(pair) > port) begin
        found = pair;
      end
    end
    return found;
  endfunction

  function automatic int last_pair_at(int port);
    int found;
    found = -1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair_column(pair) == port) begin
        found = pair;
      end
    end
    return found;
  endfunction

  // far lanes run towards the centre and end in the port's return relay
  function automatic int far_lane_end(int port);
    return port_is_west(port) ? WEST_PAIRS : WEST_PAIRS - 1;
  endfunction

  function automatic bit links_from_west(int pair, int port);
    if (pair == 0) begin
      return 1'b0;
    end
    if (!is_near(pair, port)) begin
      return !port_is_west(port);
    end
    if (!is_near(pair - 1, port)) begin
      return 1'b0;
    end
    if (pair_column(pair) < port) begin
      return 1'b1;
    end
    return (pair_column(pair) == port) && (pair_column(pair - 1) == port);
  endfunction

  function automatic bit links_from_east(int pair, int port);
    if (pair == PAIRS - 1) begin
      return 1'b0;
    end
    if (!is_near(pair, port)) begin
      return port_is_west(port);
    end
    return is_near(pair + 1, port) && (pair_column(pair) > port);
  endfunction

  logic                        core_reset;
  logic                        core_reset_sync;
  logic                        core_reset_held;
  logic                        allocator_reset;
  logic                        registers_reset;
  logic [BANKS-1:0]            slice_reset;
  logic [NUM_PORTS-1:0]        port_slice_reset;
  logic [NUM_PORTS-1:0]        relay_reset;
  logic                        ring_reset;

  // ingest and allocation
  logic                        beat_valid;
  logic [BEAT_WIDTH-1:0]       beat_data;
  logic                        beat_take;
  logic [BANK_WIDTH-1:0]       beat_bank;
  logic [ROW_WIDTH-1:0]        beat_row;
  logic                        stall_cycle;
  logic [BANKS-1:0]            bank_write;
  logic [ROW_WIDTH-1:0]        bank_row;
  logic [BEAT_WIDTH-1:0]       west_data;
  logic [BEAT_WIDTH-1:0]       east_data;
  logic [BANKS-1:0]            owner_valid;
  logic [PORT_WIDTH-1:0]       owner_port [BANKS];

  // partition buses
  logic [NUM_PORTS-1:0]        rd_req_valid;
  logic [BANK_WIDTH-1:0]       rd_req_bank [NUM_PORTS];
  logic [WORD_INDEX_WIDTH-1:0] rd_req_word [NUM_PORTS];
  logic [NUM_PORTS-1:0]        rd_data_valid;
  logic [WORD_WIDTH-1:0]       rd_data [NUM_PORTS];
  logic [NUM_PORTS-1:0]        unit_valid;
  logic [BANK_WIDTH-1:0]       unit_bank [DESCRIPTOR_COPIES];
  logic [LBA_WIDTH-1:0]        unit_lba [DESCRIPTOR_COPIES];
  logic [SEQ_WIDTH-1:0]        unit_seq [DESCRIPTOR_COPIES];
  logic [NUM_PORTS-1:0]        unit_enable;
  logic [NUM_PORTS-1:0]        bank_free_valid;
  logic [BANK_WIDTH-1:0]       bank_free_bank [NUM_PORTS];

  // registers
  logic                        register_request;
  logic                        register_write;
  logic [7:0]                  register_addr;
  logic [31:0]                 register_data;
  logic                        register_response;
  logic [31:0]                 register_response_data;
  logic                        register_response_error;
  logic [15:0]                 unit_blocks;
  logic [4:0]                  drive_limit [NUM_PORTS];
  logic                        lba_write;
  logic [PORT_WIDTH-1:0]       lba_write_drive;
  logic                        lba_write_high;
  logic [31:0]                 lba_write_data;
  logic                        unit_waiting;
  logic                        bank_stall_seen;
  logic [5:0]                  free_banks;
  logic [SEQ_WIDTH-1:0]        units_started;
  logic [LBA_WIDTH-1:0]        drive_lba [NUM_PORTS];
  logic [4:0]                  drive_units [NUM_PORTS];

  // register ring, link 0 leaves node 8 and link N+1 leaves partition N
  ring_packet_t                ring_top_in;
  ring_packet_t                ring_top_out;
  logic [NUM_PORTS:0]          ring_valid;
  logic [NUM_PORTS:0]          ring_write;
  logic [NUM_PORTS:0]          ring_done;
  logic [NUM_PORTS:0]          ring_error;
  logic [RING_NODE_WIDTH-1:0]  ring_node [NUM_PORTS+1];
  logic [RING_ADDR_WIDTH-1:0]  ring_addr [NUM_PORTS+1];
  logic [RING_DATA_WIDTH-1:0]  ring_data [NUM_PORTS+1];

  // reset synchronizers
  nhc_reset_sync u_core_reset (
    .clk         (core_clk),
    .raw_reset_n (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset_sync)
  );

  // ingest_ready drops at the first edge that sees the reset, and the logic
  // behind it is reset from the next edge, so no beat is taken in reset
  (* keep *) always_ff @(posedge core_clk) begin
    core_reset_held <= core_reset_sync;
  end

  assign core_reset = core_reset_held && !test_mode;

  // Copies of the held reset, loaded at the same edge, for the allocator,
  // the registers and every bank slice and port slice. A port slice's copy
  // also resets the allocator's registers for that port's inputs, which sit
  // beside it. Each copy is placed among its own loads, so that no single
  // net has to reach the registers of the whole strip in one cycle. All the
  // copies are kept, since synthesis merges equal registers.
  logic allocator_reset_held;
  logic registers_reset_held;

  (* keep *) always_ff @(posedge core_clk) begin
    allocator_reset_held <= core_reset_sync;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    registers_reset_held <= core_reset_sync;
  end

  assign allocator_reset = allocator_reset_held && !test_mode;
  assign registers_reset = registers_reset_held && !test_mode;

  // The allocator's LBA registers (48 for each drive) take a reset copy for
  // each drive, loaded at the same edge as allocator_reset_held. On the
  // allocator's one copy the reset net reached the LBA registers through a
  // chain of 22 buffers and missed setup by 79.2 ps at global route
  // (top-route-27).
  logic [NUM_PORTS-1:0] lba_reset;

  for (genvar drive = 0; drive < NUM_PORTS; drive++) begin : gen_lba_reset
    logic held;

    (* keep *) always_ff @(posedge core_clk) begin
      held <= core_reset_sync;
    end

    assign lba_reset[drive] = held && !test_mode;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_slice_reset
    logic held;

    (* keep *) always_ff @(posedge core_clk) begin
      held <= core_reset_sync;
    end

    assign slice_reset[bank] = held && !test_mode;
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port_slice_reset
    logic held;

    (* keep *) always_ff @(posedge core_clk) begin
      held <= core_reset_sync;
    end

    assign port_slice_reset[port] = held && !test_mode;
  end

  // the relays sit at the centre, far from the port's slice
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_relay_reset
    logic held;

    (* keep *) always_ff @(posedge core_clk) begin
      held <= core_reset_sync;
    end

    assign relay_reset[port] = held && !test_mode;
  end

  nhc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .raw_reset_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset       (ring_reset)
  );

  // north band
  nhc_ingest u_ingest (
    .core_clk     (core_clk),
    .reset        (core_reset),
    .ready_reset  (core_reset_sync),
    .scan_en      (scan_en),
    .ingest_data  (ingest_data),
    .ingest_valid (ingest_valid),
    .ingest_ready (ingest_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_take    (beat_take),
    .stall_cycle  (stall_cycle)
  );

  nhc_allocator #(
    .BANKS             (BANKS),
    .DESCRIPTOR_COPIES (DESCRIPTOR_COPIES)
  ) u_allocator (
    .core_clk        (core_clk),
    .reset           (allocator_reset),
    .lba_reset       (lba_reset),
    .port_reset      (port_slice_reset),
    .beat_valid      (beat_valid),
    .beat_take       (beat_take),
    .beat_bank       (beat_bank),
    .beat_row        (beat_row),
    .unit_enable     (unit_enable),
    .bank_free_valid (bank_free_valid),
    .bank_free_bank  (bank_free_bank),
    .unit_valid      (unit_valid),
    .unit_bank       (unit_bank),
    .unit_lba        (unit_lba),
    .unit_seq        (unit_seq),
    .owner_valid     (owner_valid),
    .owner_port      (owner_port),
    .unit_blocks     (unit_blocks),
    .drive_limit     (drive_limit),
    .lba_write       (lba_write),
    .lba_write_drive (lba_write_drive),
    .lba_write_high  (lba_write_high),
    .lba_write_data  (lba_write_data),
    .unit_waiting    (unit_waiting),
    .bank_stall_seen (bank_stall_seen),
    .free_banks      (free_banks),
    .units_started   (units_started),
    .drive_lba       (drive_lba),
    .drive_units     (drive_units)
  );

  nhc_write_fanout #(
    .BANKS (BANKS)
  ) u_write_fanout (
    .core_clk   (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .beat_take  (beat_take),
    .beat_bank  (beat_bank),
    .beat_row   (beat_row),
    .beat_data  (beat_data),
    .bank_write (bank_write),
    .bank_row   (bank_row),
    .west_data  (west_data),
    .east_data  (east_data)
  );

  nhc_top_registers #(
    .BANKS (BANKS)
  ) u_registers (
    .core_clk        (core_clk),
    .reset           (registers_reset),
    .request         (register_request),
    .request_write   (register_write),
    .request_addr    (register_addr),
    .request_data    (register_data),
    .response        (register_response),
    .response_data   (register_response_data),
    .response_error  (register_response_error),
    .unit_blocks     (unit_blocks),
    .drive_limit     (drive_limit),
    .lba_write       (lba_write),
    .lba_write_drive (lba_write_drive),
    .lba_write_high  (lba_write_high),
    .lba_write_data  (lba_write_data),
    .stall_cycle     (stall_cycle),
    .unit_waiting    (unit_waiting),
    .bank_stall_seen (bank_stall_seen),
    .free_banks      (free_banks),
    .units_started   (units_started),
    .drive_lba       (drive_lba),
    .drive_units     (drive_units),
    .owner_valid     (owner_valid),
    .owner_port      (owner_port)
  );

  // ring node 8 at the west end
  assign ring_top_in.valid = ring_in_valid;
  assign ring_top_in.write = ring_in_write;
  assign ring_top_in.done = ring_in_done;
  assign ring_top_in.error = ring_in_error;
  assign ring_top_in.node = ring_in_node;
  assign ring_top_in.addr = ring_in_addr;
  assign ring_top_in.data = ring_in_data;

  nhc_top_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .ring_in        (ring_top_in),
    .ring_out       (ring_top_out),
    .request        (register_request),
    .request_write  (register_write),
    .request_addr   (register_addr),
    .request_data   (register_data),
    .response       (register_response),
    .response_data  (register_response_data),
    .response_error (register_response_error)
  );

  assign ring_valid[0] = ring_top_out.valid;
  assign ring_write[0] = ring_top_out.write;
  assign ring_done[0] = ring_top_out.done;
  assign ring_error[0] = ring_top_out.error;
  assign ring_node[0] = ring_top_out.node;
  assign ring_addr[0] = ring_top_out.addr;
  assign ring_data[0] = ring_top_out.data;

  assign ring_out_valid = ring_valid[NUM_PORTS];
  assign ring_out_write = ring_write[NUM_PORTS];
  assign ring_out_done = ring_done[NUM_PORTS];
  assign ring_out_error = ring_error[NUM_PORTS];
  assign ring_out_node = ring_node[NUM_PORTS];
  assign ring_out_addr = ring_addr[NUM_PORTS];
  assign ring_out_data = ring_data[NUM_PORTS];

  // request relays of the far banks, at the centre
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_relay
    localparam int FIRST_BANK = port_is_west(port) ? WEST_BANKS : 0;
    localparam int BANK_COUNT = port_is_west(port) ? BANKS - WEST_BANKS : WEST_BANKS;

    logic [BANK_COUNT-1:0]        bank_enable;
    logic [ROW_WIDTH-1:0]         row;
    logic [WORD_SELECT_WIDTH-1:0] select;
    logic                         relay_valid;
    logic [WORD_WIDTH-1:0]        relay_data;

    nhc_request_relay #(
      .FIRST_BANK (FIRST_BANK),
      .BANK_COUNT (BANK_COUNT)
    ) u_request_relay (
      .core_clk      (core_clk),
      .reset         (relay_reset[port]),
      .request_valid (rd_req_valid[port]),
      .request_bank  (rd_req_bank[port]),
      .request_word  (rd_req_word[port]),
      .bank_enable   (bank_enable),
      .row           (row),
      .select        (select)
    );
  end

  // bank row, one slice for each macro
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    localparam bit WEST = bank < WEST_BANKS;
    localparam int NEAR_BASE = WEST ? 0 : HALF_PORTS;
    localparam int FAR_BASE = WEST ? HALF_PORTS : 0;

    logic [WORD_WIDTH-1:0]                        word;
    logic [FLAG_COPIES-1:0][NUM_PORTS-1:0]        flag;
    logic [HALF_PORTS-1:0]                        near_valid;
    logic [BANK_WIDTH-1:0]                        near_bank [HALF_PORTS];
    logic [WORD_INDEX_WIDTH-1:0]                  near_word [HALF_PORTS];
    logic [HALF_PORTS-1:0]                        far_enable;
    logic [ROW_WIDTH-1:0]                         far_row [HALF_PORTS];
    logic [WORD_SELECT_WIDTH-1:0]                 far_select [HALF_PORTS];

    for (genvar index = 0; index < HALF_PORTS; index++) begin : gen_request
      assign near_valid[index] = rd_req_valid[NEAR_BASE + index];
      assign near_bank[index] = rd_req_bank[NEAR_BASE + index];
      assign near_word[index] = rd_req_word[NEAR_BASE + index];
      assign far_enable[index] = gen_relay[FAR_BASE + index].bank_enable[WEST ? bank : bank - WEST_BANKS];
      assign far_row[index] = gen_relay[FAR_BASE + index].row;
      assign far_select[index] = gen_relay[FAR_BASE + index].select;
    end

    nhc_bank_slice #(
      .BANK        (bank),
      .NEAR_BASE   (NEAR_BASE),
      .FAR_BASE    (FAR_BASE),
      .FLAG_COPIES (FLAG_COPIES)
    ) u_slice (
      .core_clk      (core_clk),
      .reset         (slice_reset[bank]),
      .scan_en       (scan_en),
      .owner_valid   (owner_valid[bank]),
      .owner_port    (owner_port[bank]),
      .request_valid (near_valid),
      .request_bank  (near_bank),
      .request_word  (near_word),
      .far_enable    (far_enable),
      .far_row       (far_row),
      .far_select    (far_select),
      .write         (bank_write[bank]),
      .write_row     (bank_row),
      .write_data    (WEST ? west_data : east_data),
      .read_word     (word),
      .read_flag     (flag)
    );
  end

  // One lane stage for each port in every pair's channel. A pair's stage
  // belongs to the port's near lane or to its far lane.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    localparam int WEST_BANK = 2 * pair;
    localparam int EAST_BANK = 2 * pair + 1;

    logic [FLAG_COPIES-1:0][NUM_PORTS-1:0] east_flag;
    logic [WORD_WIDTH-1:0]                 east_word;
    logic [NUM_PORTS-1:0]                  lane_valid_in;
    logic [WORD_WIDTH-1:0]                 lane_data_in [NUM_PORTS];
    logic [NUM_PORTS-1:0]                  lane_valid_out;
    logic [WORD_WIDTH-1:0]                 lane_data_out [NUM_PORTS];

    if (EAST_BANK < BANKS) begin : gen_east
      assign east_flag = gen_bank[EAST_BANK].flag;
      assign east_word = gen_bank[EAST_BANK].word;
    end else begin : gen_no_east
      assign east_flag = '0;
      assign east_word = '0;
    end

    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_lane
      logic [FLAG_COPIES-1:0] west_port_flag;
      logic [FLAG_COPIES-1:0] east_port_flag;

      for (genvar copy = 0; copy < FLAG_COPIES; copy++) begin : gen_copy
        assign west_port_flag[copy] = gen_bank[WEST_BANK].flag[copy][port];
        assign east_port_flag[copy] = east_flag[copy][port];
      end

      nhc_return_lane #(
        .FIRST       (!links_from_west(pair, port) && !links_from_east(pair, port)),
        .FLAG_COPIES (FLAG_COPIES)
      ) u_lane (
        .west_flag (west_port_flag),
        .west_word (gen_bank[WEST_BANK].word),
        .east_flag (east_port_flag),
        .east_word (east_word),
        .valid_in  (lane_valid_in[port]),
        .data_in   (lane_data_in[port]),
        .valid_out (lane_valid_out[port]),
        .data_out  (lane_data_out[port])
      );
    end
  end

  // Each port's near lane runs through the near pairs west of its slice
  // towards the east, and through those east of it towards the west. Its
  // far lane runs through the far pairs towards the centre.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_link
    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
      if (links_from_west(pair, port)) begin : gen_west
        assign gen_pair[pair].lane_valid_in[port] = gen_pair[pair-1].lane_valid_out[port];
        assign gen_pair[pair].lane_data_in[port] = gen_pair[pair-1].lane_data_out[port];
      end else if (links_from_east(pair, port)) begin : gen_east
        assign gen_pair[pair].lane_valid_in[port] = gen_pair[pair+1].lane_valid_out[port];
        assign gen_pair[pair].lane_data_in[port] = gen_pair[pair+1].lane_data_out[port];
      end else begin : gen_end
        assign gen_pair[pair].lane_valid_in[port] = 1'b0;
        assign gen_pair[pair].lane_data_in[port] = '0;
      end
    end
  end

  // return relays at the centre, where the far lanes end
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_return
    localparam int END_PAIR = far_lane_end(port);

    nhc_return_relay u_return_relay (
      .core_clk    (core_clk),
      .reset       (relay_reset[port]),
      .lane_valid  (gen_pair[END_PAIR].lane_valid_out[port]),
      .lane_data   (gen_pair[END_PAIR].lane_data_out[port]),
      .relay_valid (gen_relay[port].relay_valid),
      .relay_data  (gen_relay[port].relay_data)
    );
  end

  // port slices, where the near lanes meet; the slice and the relay both
  // hold E4, and at most one of them holds a word in any cycle
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port_slice
    localparam int WEST_PAIR = last_pair_west_of(port);
    localparam int EAST_PAIR = first_pair_east_of(port);
    localparam int LOCAL_PAIR = last_pair_at(port);

    logic                  west_valid;
    logic [WORD_WIDTH-1:0] west_word;
    logic                  east_valid;
    logic [WORD_WIDTH-1:0] east_word;
    logic                  local_valid;
    logic [WORD_WIDTH-1:0] local_word;
    logic                  slice_valid;
    logic [WORD_WIDTH-1:0] slice_data;

    if (WEST_PAIR >= 0) begin : gen_west
      assign west_valid = gen_pair[WEST_PAIR].lane_valid_out[port];
      assign west_word = gen_pair[WEST_PAIR].lane_data_out[port];
    end else begin : gen_no_west
      assign west_valid = 1'b0;
      assign west_word = '0;
    end

    if (EAST_PAIR < PAIRS) begin : gen_east
      assign east_valid = gen_pair[EAST_PAIR].lane_valid_out[port];
      assign east_word = gen_pair[EAST_PAIR].lane_data_out[port];
    end else begin : gen_no_east
      assign east_valid = 1'b0;
      assign east_word = '0;
    end

    if (LOCAL_PAIR >= 0) begin : gen_local
      assign local_valid = gen_pair[LOCAL_PAIR].lane_valid_out[port];
      assign local_word = gen_pair[LOCAL_PAIR].lane_data_out[port];
    end else begin : gen_no_local
      assign local_valid = 1'b0;
      assign local_word = '0;
    end

    nhc_port_slice u_slice (
      .core_clk      (core_clk),
      .reset         (port_slice_reset[port]),
      .west_valid    (west_valid),
      .west_data     (west_word),
      .east_valid    (east_valid),
      .east_data     (east_word),
      .local_valid   (local_valid),
      .local_data    (local_word),
      .rd_data_valid (slice_valid),
      .rd_data       (slice_data)
    );

    assign rd_data_valid[port] = slice_valid || gen_relay[port].relay_valid;
    assign rd_data[port] = slice_data | gen_relay[port].relay_data;
  end

  // A request returns its word exactly four cycles after it leaves the
  // partition when its port owned the bank two cycles before it left, the
  // copy that the bank's channel judges by, near bank or far, and returns
  // nothing otherwise. The return bus is zero in every cycle without a word.
  // The checks hold while no register of the read path is in reset.
  logic read_path_reset;

  assign read_path_reset = (|slice_reset) || (|port_slice_reset) || (|relay_reset);

  // The read path's registers start at any value, their reset registers
  // too, so the checks wait until a reset has reached the read path. The
  // flag and the owner copies drive nothing but the checks and are removed
  // by synthesis.
  logic read_check_armed = 1'b0;

  always @(posedge core_clk) begin
    if (read_path_reset) read_check_armed <= 1'b1;
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_read_check
    logic [BANK_SPACE-1:0] owned;
    logic [BANK_SPACE-1:0] owned_last;
    logic [BANK_SPACE-1:0] owned_judged;
    logic [3:0]            served;

    always_comb begin
      owned = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        owned[bank] = owner_valid[bank] && owner_port[bank] == PORT_WIDTH'(port);
      end
    end

    always @(posedge core_clk) begin
      owned_last <= owned;
      owned_judged <= owned_last;
      served <= {served[2:0], rd_req_valid[port] && owned_judged[rd_req_bank[port]]};
    end

    always @(posedge core_clk) begin
      if (read_check_armed && !read_path_reset && !$past(read_path_reset, 1) && !$past(read_path_reset, 2) &&
          !$past(read_path_reset, 3) && !$past(read_path_reset, 4) && !$past(read_path_reset, 5)) begin
        read_latency : assert (rd_data_valid[port] == served[3]);
        read_idle : assert (rd_data_valid[port] || rd_data[port] == '0);
      end
    end
  end

  // partitions, west to east
  nhc_port u_port0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_fclk         (p0_rx_fclk),
    .rx_rst_n        (p0_rx_rst_n),
    .rx_data         (p0_rx_data),
    .tx_fclk         (p0_tx_fclk),
    .tx_data         (p0_tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_write   (ring_write[0]),
    .ring_in_done    (ring_done[0]),
    .ring_in_error   (ring_error[0]),
    .ring_in_node    (ring_node[0]),
    .ring_in_addr    (ring_addr[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_write  (ring_write[1]),
    .ring_out_done   (ring_done[1]),
    .ring_out_error  (ring_error[1]),
    .ring_out_node   (ring_node[1]),
    .ring_out_addr   (ring_addr[1]),
    .ring_out_data   (ring_data[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .port_id         (3'd0),
    .rd_req_valid    (rd_req_valid[0]),
    .rd_req_bank     (rd_req_bank[0]),
    .rd_req_word     (rd_req_word[0]),
    .rd_data_valid   (rd_data_valid[0]),
    .rd_data         (rd_data[0]),
    .unit_valid      (unit_valid[0]),
    .unit_bank       (unit_bank[0]),
    .unit_lba        (unit_lba[0]),
    .unit_seq        (unit_seq[0]),
    .unit_enable     (unit_enable[0]),
    .bank_free_valid (bank_free_valid[0]),
    .bank_free_bank  (bank_free_bank[0])
  );

  nhc_port u_port1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_fclk         (p1_rx_fclk),
    .rx_rst_n        (p1_rx_rst_n),
    .rx_data         (p1_rx_data),
    .tx_fclk         (p1_tx_fclk),
    .tx_data         (p1_tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_write   (ring_write[1]),
    .ring_in_done    (ring_done[1]),
    .ring_in_error   (ring_error[1]),
    .ring_in_node    (ring_node[1]),
    .ring_in_addr    (ring_addr[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_write  (ring_write[2]),
    .ring_out_done   (ring_done[2]),
    .ring_out_error  (ring_error[2]),
    .ring_out_node   (ring_node[2]),
    .ring_out_addr   (ring_addr[2]),
    .ring_out_data   (ring_data[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .port_id         (3'd1),
    .rd_req_valid    (rd_req_valid[1]),
    .rd_req_bank     (rd_req_bank[1]),
    .rd_req_word     (rd_req_word[1]),
    .rd_data_valid   (rd_data_valid[1]),
    .rd_data         (rd_data[1]),
    .unit_valid      (unit_valid[1]),
    .unit_bank       (unit_bank[0]),
    .unit_lba        (unit_lba[0]),
    .unit_seq        (unit_seq[0]),
    .unit_enable     (unit_enable[1]),
    .bank_free_valid (bank_free_valid[1]),
    .bank_free_bank  (bank_free_bank[1])
  );

  nhc_port u_port2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_fclk         (p2_rx_fclk),
    .rx_rst_n        (p2_rx_rst_n),
    .rx_data         (p2_rx_data),
    .tx_fclk         (p2_tx_fclk),
    .tx_data         (p2_tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_write   (ring_write[2]),
    .ring_in_done    (ring_done[2]),
    .ring_in_error   (ring_error[2]),
    .ring_in_node    (ring_node[2]),
    .ring_in_addr    (ring_addr[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_write  (ring_write[3]),
    .ring_out_done   (ring_done[3]),
    .ring_out_error  (ring_error[3]),
    .ring_out_node   (ring_node[3]),
    .ring_out_addr   (ring_addr[3]),
    .ring_out_data   (ring_data[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .port_id         (3'd2),
    .rd_req_valid    (rd_req_valid[2]),
    .rd_req_bank     (rd_req_bank[2]),
    .rd_req_word     (rd_req_word[2]),
    .rd_data_valid   (rd_data_valid[2]),
    .rd_data         (rd_data[2]),
    .unit_valid      (unit_valid[2]),
    .unit_bank       (unit_bank[0]),
    .unit_lba        (unit_lba[0]),
    .unit_seq        (unit_seq[0]),
    .unit_enable     (unit_enable[2]),
    .bank_free_valid (bank_free_valid[2]),
    .bank_free_bank  (bank_free_bank[2])
  );

  nhc_port u_port3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_fclk         (p3_rx_fclk),
    .rx_rst_n        (p3_rx_rst_n),
    .rx_data         (p3_rx_data),
    .tx_fclk         (p3_tx_fclk),
    .tx_data         (p3_tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_write   (ring_write[3]),
    .ring_in_done    (ring_done[3]),
    .ring_in_error   (ring_error[3]),
    .ring_in_node    (ring_node[3]),
    .ring_in_addr    (ring_addr[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_write  (ring_write[4]),
    .ring_out_done   (ring_done[4]),
    .ring_out_error  (ring_error[4]),
    .ring_out_node   (ring_node[4]),
    .ring_out_addr   (ring_addr[4]),
    .ring_out_data   (ring_data[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .port_id         (3'd3),
    .rd_req_valid    (rd_req_valid[3]),
    .rd_req_bank     (rd_req_bank[3]),
    .rd_req_word     (rd_req_word[3]),
    .rd_data_valid   (rd_data_valid[3]),
    .rd_data         (rd_data[3]),
    .unit_valid      (unit_valid[3]),
    .unit_bank       (unit_bank[0]),
    .unit_lba        (unit_lba[0]),
    .unit_seq        (unit_seq[0]),
    .unit_enable     (unit_enable[3]),
    .bank_free_valid (bank_free_valid[3]),
    .bank_free_bank  (bank_free_bank[3])
  );

  nhc_port u_port4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_fclk         (p4_rx_fclk),
    .rx_rst_n        (p4_rx_rst_n),
    .rx_data         (p4_rx_data),
    .tx_fclk         (p4_tx_fclk),
    .tx_data         (p4_tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_write   (ring_write[4]),
    .ring_in_done    (ring_done[4]),
    .ring_in_error   (ring_error[4]),
    .ring_in_node    (ring_node[4]),
    .ring_in_addr    (ring_addr[4]),
    .ring_in_data    (ring_data[4]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_write  (ring_write[5]),
    .ring_out_done   (ring_done[5]),
    .ring_out_error  (ring_error[5]),
    .ring_out_node   (ring_node[5]),
    .ring_out_addr   (ring_addr[5]),
    .ring_out_data   (ring_data[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .port_id         (3'd4),
    .rd_req_valid    (rd_req_valid[4]),
    .rd_req_bank     (rd_req_bank[4]),
    .rd_req_word     (rd_req_word[4]),
    .rd_data_valid   (rd_data_valid[4]),
    .rd_data         (rd_data[4]),
    .unit_valid      (unit_valid[4]),
    .unit_bank       (unit_bank[1]),
    .unit_lba        (unit_lba[1]),
    .unit_seq        (unit_seq[1]),
    .unit_enable     (unit_enable[4]),
    .bank_free_valid (bank_free_valid[4]),
    .bank_free_bank  (bank_free_bank[4])
  );

  nhc_port u_port5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_fclk         (p5_rx_fclk),
    .rx_rst_n        (p5_rx_rst_n),
    .rx_data         (p5_rx_data),
    .tx_fclk         (p5_tx_fclk),
    .tx_data         (p5_tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_write   (ring_write[5]),
    .ring_in_done    (ring_done[5]),
    .ring_in_error   (ring_error[5]),
    .ring_in_node    (ring_node[5]),
    .ring_in_addr    (ring_addr[5]),
    .ring_in_data    (ring_data[5]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_write  (ring_write[6]),
    .ring_out_done   (ring_done[6]),
    .ring_out_error  (ring_error[6]),
    .ring_out_node   (ring_node[6]),
    .ring_out_addr   (ring_addr[6]),
    .ring_out_data   (ring_data[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .port_id         (3'd5),
    .rd_req_valid    (rd_req_valid[5]),
    .rd_req_bank     (rd_req_bank[5]),
    .rd_req_word     (rd_req_word[5]),
    .rd_data_valid   (rd_data_valid[5]),
    .rd_data         (rd_data[5]),
    .unit_valid      (unit_valid[5]),
    .unit_bank       (unit_bank[1]),
    .unit_lba        (unit_lba[1]),
    .unit_seq        (unit_seq[1]),
    .unit_enable     (unit_enable[5]),
    .bank_free_valid (bank_free_valid[5]),
    .bank_free_bank  (bank_free_bank[5])
  );

  nhc_port u_port6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_fclk         (p6_rx_fclk),
    .rx_rst_n        (p6_rx_rst_n),
    .rx_data         (p6_rx_data),
    .tx_fclk         (p6_tx_fclk),
    .tx_data         (p6_tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_write   (ring_write[6]),
    .ring_in_done    (ring_done[6]),
    .ring_in_error   (ring_error[6]),
    .ring_in_node    (ring_node[6]),
    .ring_in_addr    (ring_addr[6]),
    .ring_in_data    (ring_data[6]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_write  (ring_write[7]),
    .ring_out_done   (ring_done[7]),
    .ring_out_error  (ring_error[7]),
    .ring_out_node   (ring_node[7]),
    .ring_out_addr   (ring_addr[7]),
    .ring_out_data   (ring_data[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .port_id         (3'd6),
    .rd_req_valid    (rd_req_valid[6]),
    .rd_req_bank     (rd_req_bank[6]),
    .rd_req_word     (rd_req_word[6]),
    .rd_data_valid   (rd_data_valid[6]),
    .rd_data         (rd_data[6]),
    .unit_valid      (unit_valid[6]),
    .unit_bank       (unit_bank[1]),
    .unit_lba        (unit_lba[1]),
    .unit_seq        (unit_seq[1]),
    .unit_enable     (unit_enable[6]),
    .bank_free_valid (bank_free_valid[6]),
    .bank_free_bank  (bank_free_bank[6])
  );

  nhc_port u_port7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_fclk         (p7_rx_fclk),
    .rx_rst_n        (p7_rx_rst_n),
    .rx_data         (p7_rx_data),
    .tx_fclk         (p7_tx_fclk),
    .tx_data         (p7_tx_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_write   (ring_write[7]),
    .ring_in_done    (ring_done[7]),
    .ring_in_error   (ring_error[7]),
    .ring_in_node    (ring_node[7]),
    .ring_in_addr    (ring_addr[7]),
    .ring_in_data    (ring_data[7]),
    .ring_out_valid  (ring_valid[8]),
    .ring_out_write  (ring_write[8]),
    .ring_out_done   (ring_done[8]),
    .ring_out_error  (ring_error[8]),
    .ring_out_node   (ring_node[8]),
    .ring_out_addr   (ring_addr[8]),
    .ring_out_data   (ring_data[8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .port_id         (3'd7),
    .rd_req_valid    (rd_req_valid[7]),
    .rd_req_bank     (rd_req_bank[7]),
    .rd_req_word     (rd_req_word[7]),
    .rd_data_valid   (rd_data_valid[7]),
    .rd_data         (rd_data[7]),
    .unit_valid      (unit_valid[7]),
    .unit_bank       (unit_bank[1]),
    .unit_lba        (unit_lba[1]),
    .unit_seq        (unit_seq[1]),
    .unit_enable     (unit_enable[7]),
    .bank_free_valid (bank_free_valid[7]),
    .bank_free_bank  (bank_free_bank[7])
  );

  // chains 32 and 33 of the top's own core_clk and ring_clk flops are stitched
  // by scan insertion, so in RTL each passes straight through
  assign scan_out[32] = scan_in[32];
  assign scan_out[33] = scan_in[33];

endmodule
