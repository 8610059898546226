module nhc_allocator
  import nhc_pkg::*;
#(
  parameter int BANKS = NUM_BANKS
) (
  input  logic                  core_clk,
  input  logic                  reset,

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
  output logic [BANK_WIDTH-1:0] unit_bank,
  output logic [LBA_WIDTH-1:0]  unit_lba,
  output logic [SEQ_WIDTH-1:0]  unit_seq,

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

  // free pool
  logic [BANKS-1:0]             free_q;
  logic [BANKS-1:0]             freed;
  logic [BANK_WIDTH-1:0]        lowest_free_q;
  logic                         any_free_q;
  logic [BANK_WIDTH-1:0]        lowest_free;
  logic [5:0]                   free_count;
  logic [5:0]                   free_count_q;

  // unit being filled
  logic [ROW_WIDTH-1:0]         beat_index_q;
  logic [BANK_WIDTH-1:0]        fill_bank_q;
  logic                         unit_start;
  logic [BANKS-1:0]             pool_take;
  logic                         unit_end;
  logic [SEQ_WIDTH-1:0]         units_started_q;
  logic                         bank_stall_q;

  // units waiting for a drive
  logic [BANK_WIDTH-1:0]        queue_bank_q [BANKS];
  logic [QUEUE_POINTER_WIDTH-1:0] queue_write_q;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_read_q;
  logic [BANK_WIDTH:0]          queue_count_q;
  logic                         queue_pop;

  // partition inputs
  logic [NUM_PORTS-1:0]         unit_enable_q;
  logic [NUM_PORTS-1:0]         free_valid_q;
  logic [BANK_WIDTH-1:0]        free_bank_q [NUM_PORTS];
  logic [NUM_PORTS-1:0]         free_match;

  // drive selection
  logic [4:0]                   held_q [NUM_PORTS];
  logic [NUM_PORTS-1:0]         eligible_q;
  logic [PORT_WIDTH-1:0]        last_drive_q;
  logic [PORT_WIDTH-1:0]        grant_drive;
  logic                         grant_found;
  logic                         grant;

  // descriptor pipeline
  logic                         issue_q;
  logic [PORT_WIDTH-1:0]        issue_drive_q;
  logic [BANK_WIDTH-1:0]        issue_bank_q;
  logic [SEQ_WIDTH-1:0]         issue_seq_q;
  logic [SEQ_WIDTH-1:0]         next_seq_q;
  logic [NUM_PORTS-1:0]         unit_valid_q;
  logic [BANK_WIDTH-1:0]        unit_bank_q;
  logic [LBA_WIDTH-1:0]         unit_lba_q;
  logic [SEQ_WIDTH-1:0]         unit_seq_q;
  logic                         advance_q;
  logic [PORT_WIDTH-1:0]        advance_drive_q;
  logic [LBA_WIDTH-1:0]         advanced_lba;
  logic [LBA_WIDTH-1:0]         lba_q [NUM_PORTS];
  logic [NUM_PORTS-1:0]         issued_drive;
  logic [BANKS-1:0]             issued_bank;

  // owner table
  logic [BANKS-1:0]             owner_valid_q;
  logic [PORT_WIDTH-1:0]        owner_port_q [BANKS];

  // partition inputs are registered on arrival
  always_ff @(posedge core_clk) begin
    if (reset) begin
      unit_enable_q <= '0;
      free_valid_q <= '0;
    end else begin
      unit_enable_q <= unit_enable;
      free_valid_q <= bank_free_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      free_bank_q[port] <= bank_free_bank[port];
    end
  end

  // a free counts only from the bank's owner
  always_comb begin
    freed = '0;
    free_match = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (free_valid_q[port] && (free_bank_q[port] == BANK_WIDTH'(bank)) && owner_valid_q[bank] && (owner_port_q[bank] == PORT_WIDTH'(port))) begin
          freed[bank] = 1'b1;
          free_match[port] = 1'b1;
        end
      end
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

  always_comb begin
    free_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      free_count = free_count + 6'(free_q[bank]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      any_free_q <= 1'b1;
      lowest_free_q <= '0;
      free_count_q <= 6'(BANKS);
    end else begin
      any_free_q <= |free_q;
      lowest_free_q <= lowest_free;
      free_count_q <= free_count;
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
      units_started_q <= '0;
      bank_stall_q <= 1'b0;
    end else begin
      free_q <= (free_q | freed) & ~pool_take;
      if (beat_take) begin
        beat_index_q <= beat_index_q + 1'b1;
      end
      if (beat_take && unit_start) begin
        units_started_q <= units_started_q + 1'b1;
      end
      if (beat_valid && unit_start && !any_free_q) begin
        bank_stall_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_take && unit_start) begin
      fill_bank_q <= lowest_free_q;
    end
  end

  // completed units wait here in order for a drive
  assign queue_pop = grant;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (beat_take && unit_end) begin
        queue_write_q <= (queue_write_q == QUEUE_POINTER_WIDTH'(BANKS - 1)) ? '0 : queue_write_q + 1'b1;
      end
      if (queue_pop) begin
        queue_read_q <= (queue_read_q == QUEUE_POINTER_WIDTH'(BANKS - 1)) ? '0 : queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + (BANK_WIDTH + 1)'(beat_take && unit_end) - (BANK_WIDTH + 1)'(queue_pop);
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

  // round robin from the drive after the one that took the last unit

  always_comb begin
    grant_found = 1'b0;
    grant_drive = '0;
    for (int step = 1; step <= NUM_PORTS; step++) begin
      if (!grant_found && eligible_q[last_drive_q + PORT_WIDTH'(step)]) begin
        grant_found = 1'b1;
        grant_drive = last_drive_q + PORT_WIDTH'(step);
      end
    end
  end

  // one issue every other cycle, so that the drive's eligibility and LBA are
  // up to date before its next grant
  assign grant = grant_found && (queue_count_q != '0) && !issue_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      issue_q <= 1'b0;
      last_drive_q <= PORT_WIDTH'(NUM_PORTS - 1);
      next_seq_q <= '0;
    end else begin
      issue_q <= grant;
      if (grant) begin
        last_drive_q <= grant_drive;
        next_seq_q <= next_seq_q + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant) begin
      issue_drive_q <= grant_drive;
      issue_bank_q <= queue_bank_q[queue_read_q];
      issue_seq_q <= next_seq_q;
    end
  end

  // units held by each drive
  for (genvar drive = 0; drive < NUM_PORTS; drive++) begin : gen_held
    logic taken;

    assign taken = grant && (grant_drive == PORT_WIDTH'(drive));

    always_ff @(posedge core_clk) begin
      if (reset) begin
        held_q[drive] <= '0;
      end else if (taken && !free_match[drive]) begin
        held_q[drive] <= held_q[drive] + 1'b1;
      end else if (!taken && free_match[drive]) begin
        held_q[drive] <= held_q[drive] - 1'b1;
      end
    end
  end

  // descriptor launch
  always_comb begin
    for (int drive = 0; drive < NUM_PORTS; drive++) begin
      issued_drive[drive] = issue_q && (issue_drive_q == PORT_WIDTH'(drive));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      issued_bank[bank] = issue_q && (issue_bank_q == BANK_WIDTH'(bank));
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      unit_valid_q <= '0;
      advance_q <= 1'b0;
    end else begin
      unit_valid_q <= issued_drive;
      advance_q <= issue_q && !(lba_write && (lba_write_drive == issue_drive_q));
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_q) begin
      unit_bank_q <= issue_bank_q;
      unit_lba_q <= lba_q[issue_drive_q];
      unit_seq_q <= issue_seq_q;
      advance_drive_q <= issue_drive_q;
    end
  end

  // next LBA of each drive, where a register write wins over the advance
  assign advanced_lba = unit_lba_q + LBA_WIDTH'(unit_blocks);

  for (genvar drive = 0; drive < NUM_PORTS; drive++) begin : gen_lba
    logic written;

    assign written = lba_write && (lba_write_drive == PORT_WIDTH'(drive));

    always_ff @(posedge core_clk) begin
      if (reset) begin
        lba_q[drive] <= '0;
      end else if (written && lba_write_high) begin
        lba_q[drive][LBA_WIDTH-1:32] <= lba_write_data[LBA_WIDTH-33:0];
      end else if (written) begin
        lba_q[drive][31:0] <= lba_write_data;
      end else if (advance_q && (advance_drive_q == PORT_WIDTH'(drive))) begin
        lba_q[drive] <= advanced_lba;
      end
    end
  end

  // bank owner table
  always_ff @(posedge core_clk) begin
    if (reset) begin
      owner_valid_q <= '0;
    end else begin
      owner_valid_q <= (owner_valid_q & ~freed) | issued_bank;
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
  assign unit_bank = unit_bank_q;
  assign unit_lba = unit_lba_q;
  assign unit_seq = unit_seq_q;
  assign owner_valid = owner_valid_q;
  assign owner_port = owner_port_q;
  assign unit_waiting = queue_count_q != '0;
  assign bank_stall_seen = bank_stall_q;
  assign free_banks = free_count_q;
  assign units_started = units_started_q;
  assign drive_lba = lba_q;
  assign drive_units = held_q;

endmodule
