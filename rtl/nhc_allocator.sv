module nhc_allocator
  import nhc_pkg::*;
#(
  parameter int BANKS = NUM_BANKS,
  // one register copy of the descriptor bus for each group of
  // NUM_PORTS / DESCRIPTOR_COPIES ports along the strip
  parameter int DESCRIPTOR_COPIES = 2
) (
  input  logic                  core_clk,
  input  logic                  reset,
  // the same reset for each drive's LBA register
  input  logic [NUM_PORTS-1:0]  lba_reset,
  input  logic [NUM_PORTS-1:0]  port_reset,

  // ingest head
  input  logic                  beat_valid,
  output logic                  beat_take,
  output logic [BANK_WIDTH-1:0] beat_bank,
  output logic [ROW_WIDTH-1:0]  beat_row,

  // partitions
  input  logic [NUM_PORTS-1:0]  unit_enable,
  input  logic [NUM_PORTS-1:0]  bank_free_valid,
  input  logic [BANK_WIDTH-1:0] bank_free_bank [NUM_PORTS],
  output logic [NUM_PORTS-1:0]  unit_valid,
  output logic [BANK_WIDTH-1:0] unit_bank [DESCRIPTOR_COPIES],
  output logic [LBA_WIDTH-1:0]  unit_lba [DESCRIPTOR_COPIES],
  output logic [SEQ_WIDTH-1:0]  unit_seq [DESCRIPTOR_COPIES],

  // bank owner table
  output logic [BANKS-1:0]      owner_valid,
  output logic [PORT_WIDTH-1:0] owner_port [BANKS],

  // register settings
  input  logic [15:0]           unit_blocks,
  input  logic [4:0]            drive_limit [NUM_PORTS],
  input  logic                  lba_write,
  input  logic [PORT_WIDTH-1:0] lba_write_drive,
  input  logic                  lba_write_high,
  input  logic [31:0]           lba_write_data,

  // register status
  output logic                  unit_waiting,
  output logic                  bank_stall_seen,
  output logic [5:0]            free_banks,
  output logic [SEQ_WIDTH-1:0]  units_started,
  output logic [LBA_WIDTH-1:0]  drive_lba [NUM_PORTS],
  output logic [4:0]            drive_units [NUM_PORTS]
);

  localparam int QUEUE_POINTER_WIDTH = $clog2(BANKS);
  localparam int COUNT_PARTS = SEQ_WIDTH / 8;

  // free pool
  logic [BANKS-1:0]             free_q;
  logic [BANK_WIDTH-1:0]        lowest_free_q;
  logic                         any_free_q;
  logic [BANK_WIDTH-1:0]        lowest_free;
  logic [3:0]                   free_west_count;
  logic [3:0]                   free_east_count;
  logic [3:0]                   free_west_count_q;
  logic [3:0]                   free_east_count_q;
  logic [5:0]                   free_count_q;

  // unit being filled
  logic [ROW_WIDTH-1:0]         beat_index_q;
  logic [BANK_WIDTH-1:0]        fill_bank_q;
  logic                         unit_start;
  logic [BANKS-1:0]             pool_take;
  logic                         unit_end;
  logic                         start_taken;
  logic                         start_taken_q;
  logic [COUNT_PARTS-1:0][7:0]  started_q;
  logic [COUNT_PARTS-2:0]       started_full_q;
  logic [COUNT_PARTS-1:0]       started_carry;
  logic                         bank_stall_q;

  // units waiting for a drive
  logic [BANK_WIDTH-1:0]        queue_bank_q [BANKS];
  logic [QUEUE_POINTER_WIDTH-1:0] queue_write_q;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_read_q;
  logic [BANK_WIDTH:0]          queue_count_q;
  logic                         queue_push_q;
  logic                         queue_pop;

  // partition inputs
  logic [NUM_PORTS-1:0]         unit_enable_q;
  logic [NUM_PORTS-1:0]         free_valid_q;
  // packed, so that no memory is inferred: as an unpacked array written by
  // every port at once it became a memory of four 10-bit rows, whose flops
  // carry names of two ports each
  logic [NUM_PORTS-1:0][BANK_WIDTH-1:0] free_bank_q;
  logic [BANKS-1:0]             freed;
  logic [NUM_PORTS-1:0]         free_match;
  logic [BANKS-1:0]             freed_q;
  logic [NUM_PORTS-1:0]         free_match_q;

  // drive selection
  logic [4:0]                   held_q [NUM_PORTS];
  logic [NUM_PORTS-1:0]         eligible_q;
  logic [NUM_PORTS-1:0]         after_last_q;
  logic [NUM_PORTS-1:0]         after_issued;
  logic [NUM_PORTS-1:0]         eligible_after;
  logic [NUM_PORTS-1:0]         grant_onehot;
  logic [PORT_WIDTH-1:0]        grant_drive;
  logic                         grant_found;
  logic                         grant;

  // descriptor pipeline
  logic                         issue_q;
  logic                         issue_late_q;
  logic [PORT_WIDTH-1:0]        issue_drive_q;
  logic [NUM_PORTS-1:0]         issue_onehot_q;
  logic [BANK_WIDTH-1:0]        issue_bank_q;
  logic [COUNT_PARTS-1:0][7:0]  seq_q;
  logic [COUNT_PARTS-2:0]       seq_full_q;
  logic [COUNT_PARTS-1:0]       seq_carry;
  logic [NUM_PORTS-1:0]         unit_valid_q;
  logic [LBA_WIDTH-1:0]         unit_lba_q;
  logic [BANK_WIDTH-1:0]        unit_bank_q;
  logic [SEQ_WIDTH-1:0]         unit_seq_q;
  logic                         advance_q;
  logic                         advance_late_q;
  logic [PORT_WIDTH-1:0]        advance_drive_q;
  logic [7:0]                   advance_low_q;
  logic                         advance_low_carry_q;
  logic [8:0]                   advance_upper_q;
  logic [8:0]                   advance_upper_carried_q;
  logic                         advance_carry;
  logic [15:0]                  advance_middle_q;
  logic                         advance_middle_full_q;
  logic [LBA_WIDTH-33:0]        advance_high_q;
  logic [LBA_WIDTH-1:0]         advanced_lba;
  logic [LBA_WIDTH-1:0]         lba_q [NUM_PORTS];
  logic [BANKS-1:0]             issued_bank;

  // owner table
  logic [BANKS-1:0]             owner_valid_q;
  logic [PORT_WIDTH-1:0]        owner_port_q [BANKS];

  // Partition inputs are registered on arrival, beside each partition. They
  // take the reset copy of that port's slice, which is loaded at the same
  // edge as the allocator's own and lies beside them.
  always_ff @(posedge core_clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port_reset[port]) begin
        unit_enable_q[port] <= 1'b0;
        free_valid_q[port] <= 1'b0;
      end else begin
        unit_enable_q[port] <= unit_enable[port];
        free_valid_q[port] <= bank_free_valid[port];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      free_bank_q[port] <= bank_free_bank[port];
    end
  end

  // A free counts only from the bank's owner. The match is registered before
  // it reaches the pool, the owner table and the unit counts, so a bank whose
  // owner is still being cleared is masked against a second free.
  always_comb begin
    freed = '0;
    free_match = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (free_valid_q[port] && (free_bank_q[port] == BANK_WIDTH'(bank)) && owner_valid_q[bank] && !freed_q[bank] && (owner_port_q[bank] == PORT_WIDTH'(port))) begin
          freed[bank] = 1'b1;
          free_match[port] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      freed_q <= '0;
      free_match_q <= '0;
    end else begin
      freed_q <= freed;
      free_match_q <= free_match;
    end
  end

  // lowest free bank, one cycle behind the pool
  always_comb begin
    lowest_free = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (free_q[bank]) begin
        lowest_free = BANK_WIDTH'(bank);
      end
    end
  end

  // banks in the pool, counted in two halves and then summed
  always_comb begin
    free_west_count = '0;
    free_east_count = '0;
    for (int bank = 0; bank < BANKS / 2; bank++) begin
      free_west_count = free_west_count + 4'(free_q[bank]);
    end
    for (int bank = BANKS / 2; bank < BANKS; bank++) begin
      free_east_count = free_east_count + 4'(free_q[bank]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      any_free_q <= 1'b1;
      lowest_free_q <= '0;
      free_west_count_q <= 4'(BANKS / 2);
      free_east_count_q <= 4'(BANKS - BANKS / 2);
      free_count_q <= 6'(BANKS);
    end else begin
      any_free_q <= |free_q;
      lowest_free_q <= lowest_free;
      free_west_count_q <= free_west_count;
      free_east_count_q <= free_east_count;
      free_count_q <= 6'(free_west_count_q) + 6'(free_east_count_q);
    end
  end

  // a bank is taken at the first beat of a unit
  assign unit_start = beat_index_q == '0;
  assign unit_end = beat_index_q == '1;
  assign beat_take = beat_valid && (!unit_start || any_free_q);
  assign beat_bank = unit_start ? lowest_free_q : fill_bank_q;
  assign beat_row = beat_index_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pool_take[bank] = beat_take && unit_start && (lowest_free_q == BANK_WIDTH'(bank));
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      free_q <= '1;
      beat_index_q <= '0;
      bank_stall_q <= 1'b0;
    end else begin
      free_q <= (free_q | freed_q) & ~pool_take;
      if (beat_take) begin
        beat_index_q <= beat_index_q + 1'b1;
      end
      if (beat_valid && unit_start && !any_free_q) begin
        bank_stall_q <= 1'b1;
      end
    end
  end

  // Units started, counted a cycle late in bytes. A byte steps when every
  // byte below it is full, which is kept in registered flags.
  assign start_taken = beat_take && unit_start;

  assign started_carry[0] = 1'b1;

  for (genvar part = 1; part < COUNT_PARTS; part++) begin : gen_started_carry
    assign started_carry[part] = &started_full_q[part-1:0];
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      start_taken_q <= 1'b0;
    end else begin
      start_taken_q <= start_taken;
    end
  end

  for (genvar part = 0; part < COUNT_PARTS; part++) begin : gen_started
    always_ff @(posedge core_clk) begin
      if (reset) begin
        started_q[part] <= '0;
      end else if (start_taken_q && started_carry[part]) begin
        started_q[part] <= started_q[part] + 1'b1;
      end
    end

    if (part < COUNT_PARTS - 1) begin : gen_full
      always_ff @(posedge core_clk) begin
        if (reset) begin
          started_full_q[part] <= 1'b0;
        end else if (start_taken_q && started_carry[part]) begin
          started_full_q[part] <= started_q[part] == 8'hFE;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_taken) begin
      fill_bank_q <= lowest_free_q;
    end
  end

  // completed units wait here in order for a drive
  assign queue_pop = grant;

  // The count follows registered push and issue events. A pushed unit is
  // granted a cycle later, and the issue cycle itself never grants.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_push_q <= 1'b0;
      queue_count_q <= '0;
    end else begin
      if (beat_take && unit_end) begin
        queue_write_q <= (queue_write_q == QUEUE_POINTER_WIDTH'(BANKS - 1)) ? '0 : queue_write_q + 1'b1;
      end
      if (queue_pop) begin
        queue_read_q <= (queue_read_q == QUEUE_POINTER_WIDTH'(BANKS - 1)) ? '0 : queue_read_q + 1'b1;
      end
      queue_push_q <= beat_take && unit_end;
      queue_count_q <= queue_count_q + (BANK_WIDTH + 1)'(queue_push_q) - (BANK_WIDTH + 1)'(issue_q);
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_take && unit_end) begin
      queue_bank_q[queue_write_q] <= fill_bank_q;
    end
  end

  // eligibility is registered, and is current again by the next possible grant
  always_ff @(posedge core_clk) begin
    if (reset) begin
      eligible_q <= '0;
    end else begin
      for (int drive = 0; drive < NUM_PORTS; drive++) begin
        eligible_q[drive] <= unit_enable_q[drive] && (held_q[drive] < drive_limit[drive]);
      end
    end
  end

  // round robin from the drive after the one that took the last unit, by a
  // registered mask of the drives above it
  assign eligible_after = eligible_q & after_last_q;

  always_comb begin
    grant_onehot = '0;
    grant_found = 1'b0;
    for (int drive = 0; drive < NUM_PORTS; drive++) begin
      if (!grant_found && eligible_after[drive]) begin
        grant_found = 1'b1;
        grant_onehot[drive] = 1'b1;
      end
    end
    for (int drive = 0; drive < NUM_PORTS; drive++) begin
      if (!grant_found && eligible_q[drive]) begin
        grant_found = 1'b1;
        grant_onehot[drive] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_drive = '0;
    for (int drive = 0; drive < NUM_PORTS; drive++) begin
      grant_drive = grant_drive | (grant_onehot[drive] ? PORT_WIDTH'(drive) : '0);
    end
  end

  always_comb begin
    after_issued = '0;
    for (int drive = 1; drive < NUM_PORTS; drive++) begin
      after_issued[drive] = after_issued[drive-1] || issue_onehot_q[drive-1];
    end
  end

  // One issue every third cycle, so that the drive's unit count, its
  // eligibility and its LBA are up to date before its next grant.
  assign grant = grant_found && (queue_count_q != '0) && !issue_q && !issue_late_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      issue_q <= 1'b0;
      issue_late_q <= 1'b0;
      after_last_q <= '0;
    end else begin
      issue_q <= grant;
      issue_late_q <= issue_q;
      if (issue_q) begin
        after_last_q <= after_issued;
      end
    end
  end

  // sequence number of the next descriptor, counted at each issue in bytes
  assign seq_carry[0] = 1'b1;

  for (genvar part = 1; part < COUNT_PARTS; part++) begin : gen_seq_carry
    assign seq_carry[part] = &seq_full_q[part-1:0];
  end

  for (genvar part = 0; part < COUNT_PARTS; part++) begin : gen_seq
    always_ff @(posedge core_clk) begin
      if (reset) begin
        seq_q[part] <= '0;
      end else if (issue_q && seq_carry[part]) begin
        seq_q[part] <= seq_q[part] + 1'b1;
      end
    end

    if (part < COUNT_PARTS - 1) begin : gen_full
      always_ff @(posedge core_clk) begin
        if (reset) begin
          seq_full_q[part] <= 1'b0;
        end else if (issue_q && seq_carry[part]) begin
          seq_full_q[part] <= seq_q[part] == 8'hFE;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant) begin
      issue_drive_q <= grant_drive;
      issue_onehot_q <= grant_onehot;
      issue_bank_q <= queue_bank_q[queue_read_q];
    end
  end

  // units held by each drive, counted from registered events
  for (genvar drive = 0; drive < NUM_PORTS; drive++) begin : gen_held
    logic taken;

    assign taken = issue_q && issue_onehot_q[drive];

    always_ff @(posedge core_clk) begin
      if (reset) begin
        held_q[drive] <= '0;
      end else if (taken && !free_match_q[drive]) begin
        held_q[drive] <= held_q[drive] + 1'b1;
      end else if (!taken && free_match_q[drive]) begin
        held_q[drive] <= held_q[drive] - 1'b1;
      end
    end
  end

  // descriptor launch
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      issued_bank[bank] = issue_q && (issue_bank_q == BANK_WIDTH'(bank));
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      unit_valid_q <= '0;
      advance_q <= 1'b0;
      advance_late_q <= 1'b0;
    end else begin
      unit_valid_q <= issue_onehot_q & {NUM_PORTS{issue_late_q}};
      advance_q <= issue_q && !(lba_write && (lba_write_drive == issue_drive_q));
      advance_late_q <= advance_q && !(lba_write && (lba_write_drive == advance_drive_q));
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_q) begin
      unit_lba_q <= lba_q[issue_drive_q];
      unit_bank_q <= issue_bank_q;
      unit_seq_q <= seq_q;
      advance_drive_q <= issue_drive_q;
    end
  end

  // The descriptor bus to the partitions is launched by one register copy
  // for each half of the strip. Each copy sits at the middle of its half's
  // partition pins, so that no haul from a launch register is longer than
  // about a quarter of the strip. A single launch register at the allocator
  // reached u_port7 across the whole strip and missed setup at SS by
  // 146.8 ps (top-signoff-5). The copies load the descriptor registers above
  // one cycle after the issue, with unit_valid one cycle later to match:
  // loaded straight from the drive's LBA through the 8-to-1 multiplexer in
  // the issue cycle, the copies' inputs missed setup at SS by 233.3 ps
  // (top-signoff-6), since the select, the multiplexer and the haul to a
  // copy shared one cycle. The copies are kept apart, since a merge would
  // bring back the single register. Each copy has its own copy of issue_q
  // as its load enable, so that synthesis gives it a clock gate of its own
  // beside it rather than one gate for both halves.
  for (genvar copy = 0; copy < DESCRIPTOR_COPIES; copy++) begin : gen_descriptor
    logic                  load_q;
    logic [BANK_WIDTH-1:0] descriptor_bank_q;
    logic [LBA_WIDTH-1:0]  descriptor_lba_q;
    logic [SEQ_WIDTH-1:0]  descriptor_seq_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (reset) begin
        load_q <= 1'b0;
      end else begin
        load_q <= issue_q;
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (load_q) begin
        descriptor_bank_q <= unit_bank_q;
        descriptor_lba_q <= unit_lba_q;
        descriptor_seq_q <= unit_seq_q;
      end
    end

    assign unit_bank[copy] = descriptor_bank_q;
    assign unit_lba[copy] = descriptor_lba_q;
    assign unit_seq[copy] = descriptor_seq_q;
  end

  // The LBA advance is added over two cycles and lands before the next grant
  // can read the drive's LBA. Every part is added with and without its carry
  // in the first cycle, and the carries pick the results in the second. A
  // register write in the issue cycle or the cycle after wins over the
  // advance, and a write in the landing cycle replaces only its own half.
  always_ff @(posedge core_clk) begin
    if (advance_q) begin
      {advance_low_carry_q, advance_low_q} <= 9'(unit_lba_q[7:0]) + 9'(unit_blocks[7:0]);
      advance_upper_q <= 9'(unit_lba_q[15:8]) + 9'(unit_blocks[15:8]);
      advance_upper_carried_q <= 9'(unit_lba_q[15:8]) + 9'(unit_blocks[15:8]) + 9'd1;
      advance_middle_q <= unit_lba_q[31:16] + 1'b1;
      advance_middle_full_q <= &unit_lba_q[31:16];
      advance_high_q <= unit_lba_q[LBA_WIDTH-1:32] + 1'b1;
    end
  end

  assign {advance_carry, advanced_lba[15:8]} = advance_low_carry_q ? advance_upper_carried_q : advance_upper_q;
  assign advanced_lba[7:0] = advance_low_q;
  assign advanced_lba[31:16] = advance_carry ? advance_middle_q : unit_lba_q[31:16];
  assign advanced_lba[LBA_WIDTH-1:32] = (advance_carry && advance_middle_full_q) ? advance_high_q : unit_lba_q[LBA_WIDTH-1:32];

  for (genvar drive = 0; drive < NUM_PORTS; drive++) begin : gen_lba
    logic written;
    logic advanced;

    assign written = lba_write && (lba_write_drive == PORT_WIDTH'(drive));
    assign advanced = advance_late_q && (advance_drive_q == PORT_WIDTH'(drive));

    always_ff @(posedge core_clk) begin
      if (lba_reset[drive]) begin
        lba_q[drive] <= '0;
      end else begin
        if (written && lba_write_high) begin
          lba_q[drive][LBA_WIDTH-1:32] <= lba_write_data[LBA_WIDTH-33:0];
        end else if (advanced) begin
          lba_q[drive][LBA_WIDTH-1:32] <= advanced_lba[LBA_WIDTH-1:32];
        end
        if (written && !lba_write_high) begin
          lba_q[drive][31:0] <= lba_write_data;
        end else if (advanced) begin
          lba_q[drive][31:0] <= advanced_lba[31:0];
        end
      end
    end
  end

  // bank owner table
  always_ff @(posedge core_clk) begin
    if (reset) begin
      owner_valid_q <= '0;
    end else begin
      owner_valid_q <= (owner_valid_q & ~freed_q) | issued_bank;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_owner
    always_ff @(posedge core_clk) begin
      if (issued_bank[bank]) begin
        owner_port_q[bank] <= issue_drive_q;
      end
    end
  end

  // outputs
  assign unit_valid = unit_valid_q;
  assign owner_valid = owner_valid_q;
  assign owner_port = owner_port_q;
  assign unit_waiting = queue_count_q != '0;
  assign bank_stall_seen = bank_stall_q;
  assign free_banks = free_count_q;
  assign units_started = started_q;
  assign drive_lba = lba_q;
  assign drive_units = held_q;

endmodule
