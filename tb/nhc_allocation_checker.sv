module nhc_allocation_checker (
  input logic core_clk,
  input logic core_rst_n
);
  timeunit 1ns;
  timeprecision 1ps;
  import nhc_ref_model::*;
  import nhc_bench_pkg::*;

  localparam int HISTORY = 16;
  localparam int SETTLE = 8;
  localparam int STABLE = 12;

  localparam int ROW_SPACING = 0;
  localparam int ROW_BUS = 1;
  localparam int ROW_SEQ = 2;
  localparam int ROW_OWNER = 3;
  localparam int ROW_UNITS = 4;
  localparam int ROW_LBA = 5;
  localparam int ROW_UNIT_BLOCKS = 6;
  localparam int ROW_LIMIT = 7;
  localparam int ROW_ENABLE = 8;
  localparam int ROW_FREE = 9;

  typedef struct {
    longint cycle;
    int drive;
    bit high;
    bit [31:0] data;
  } lba_write_t;

  typedef struct {
    longint cycle;
    int drive;
  } release_t;

  longint cycle;
  bit reset_sampled;
  int live;

  // the allocator as the document defines it
  longint descriptors;
  longint previous_descriptor;
  int previous_drive;
  bit bus_started;
  bit [47:0] lba_base [NUM_PORTS];
  lba_write_t lba_writes [$];
  longint drive_descriptor [NUM_PORTS];
  longint drive_written [NUM_PORTS];
  string drive_writes [NUM_PORTS];
  bit step_moved [NUM_PORTS];
  int owner_drive [WINDOW_BANKS];
  longint owner_drop [WINDOW_BANKS];
  int units [NUM_PORTS];
  longint units_changed [NUM_PORTS];
  release_t releases [$];
  longint enable_changed [NUM_PORTS];

  // values held in earlier cycles, by cycle modulo HISTORY
  logic [15:0] unit_blocks_at [HISTORY];
  logic [4:0]  limit_at [HISTORY][NUM_PORTS];
  logic        enable_at [HISTORY][NUM_PORTS];
  port_pins_t  pins_before [NUM_PORTS];
  logic        owner_valid_before [WINDOW_BANKS];
  logic [2:0]  owner_port_before [WINDOW_BANKS];
  logic [4:0]  units_before [NUM_PORTS];

  initial begin
    cycle = 0;
    live = 0;
    clear_model();
  end

  function automatic void clear_model();
    descriptors = 0;
    previous_descriptor = cycle - HISTORY;
    previous_drive = NUM_PORTS - 1;
    bus_started = 0;
    lba_writes.delete();
    releases.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      lba_base[p] = '0;
      drive_descriptor[p] = -HISTORY;
      drive_written[p] = -HISTORY;
      drive_writes[p] = "";
      step_moved[p] = 0;
      units[p] = 0;
      units_changed[p] = cycle;
      enable_changed[p] = cycle;
    end
    foreach (owner_drive[b]) begin
      owner_drive[b] = -1;
      owner_drop[b] = -1;
    end
  endfunction

  function automatic void complain(int row, string text);
    allocation_fired[row]++;
    if (allocation_fired[row] <= 5) fail($sformatf("allocation, %s: %s", allocation_row[row], text));
    else errors++;
  endfunction

  function automatic int slot(longint at);
    return int'(((at % HISTORY) + HISTORY) % HISTORY);
  endfunction

  function automatic bit [47:0] merge(bit [47:0] value, bit high, bit [31:0] data);
    if (high) value[47:32] = data[15:0];
    else value[31:0] = data;
    return value;
  endfunction

  // a write of cycle d - 3 or earlier is in the LBA that a descriptor of cycle d carries
  function automatic void take_lba_writes(longint d);
    while (lba_writes.size() > 0 && lba_writes[0].cycle <= d - 3) begin
      lba_base[lba_writes[0].drive] = merge(lba_base[lba_writes[0].drive], lba_writes[0].high, lba_writes[0].data);
      lba_writes.pop_front();
    end
  endfunction

  function automatic bit owner_held(int bank, longint at);
    return owner_drive[bank] >= 0 && !(owner_drop[bank] >= 0 && at >= owner_drop[bank]);
  endfunction

  function automatic int units_at(int drive, longint at);
    int count;
    count = units[drive];
    foreach (releases[i]) if (releases[i].drive == drive && releases[i].cycle <= at) count--;
    return count;
  endfunction

  function automatic string limit_note(longint d);
    if (last_limit_change_cycle < d - 10) return "";
    return $sformatf(", drive_limit written at d - %0d", d - 1 - last_limit_change_cycle);
  endfunction

  function automatic void descriptor(int drive, port_pins_t pins);
    longint d;
    bit [47:0] carried;
    bit lost;
    bit enabled;
    int row;
    d = cycle;

    // spacing and order
    allocation_judged[ROW_SPACING]++;
    if (d - previous_descriptor < 3)
      complain(ROW_SPACING, $sformatf("descriptor to drive %0d at cycle %0d, %0d cycles after the one before", drive, d, d - previous_descriptor));
    allocation_judged[ROW_SEQ]++;
    if (pins.unit_seq != 48'(descriptors))
      complain(ROW_SEQ, $sformatf("descriptor %0d since the core reset carries sequence number %0d", descriptors, pins.unit_seq));

    // next LBA: writes from d - 3 on are not carried, and one in d - 2 or d - 1 also loses the increment
    take_lba_writes(d);
    carried = lba_base[drive];
    lost = 0;
    foreach (lba_writes[i]) if (lba_writes[i].drive == drive && lba_writes[i].cycle < d) lost = 1;
    row = drive_written[drive] >= drive_descriptor[drive] - 2 ? ROW_LBA : step_moved[drive] ? ROW_UNIT_BLOCKS : ROW_LBA;
    allocation_judged[ROW_LBA]++;
    if (step_moved[drive]) allocation_judged[ROW_UNIT_BLOCKS]++;
    if (pins.unit_lba != carried) begin
      string moved;
      moved = "";
      if (step_moved[drive]) moved = ", unit_blocks changed beside it";
      complain(row, $sformatf("drive %0d descriptor at cycle %0d carries LBA %0h, expected %0h (previous descriptor at d - %0d%s%s)", drive,
                              d, pins.unit_lba, carried, d - drive_descriptor[drive], moved, drive_writes[drive]));
    end
    if (!lost) lba_base[drive] = carried + 48'(unit_blocks_at[slot(d - 1)]);
    if (pool != null && pool.lba_from_pins) pool.pin_lba[longint'(pins.unit_seq)] = pins.unit_lba;
    step_moved[drive] = unit_blocks_at[slot(d - 1)] != unit_blocks_at[slot(d - 2)] || node8_unit_blocks != unit_blocks_at[slot(d - 1)];
    drive_descriptor[drive] = d;
    drive_writes[drive] = "";
    foreach (lba_writes[i])
      if (lba_writes[i].drive == drive)
        drive_writes[drive] = {drive_writes[drive], $sformatf(", %s half written at d - %0d", lba_writes[i].high ? "high" : "low", d - lba_writes[i].cycle)};

    // the limit held in cycle d - 4, judged for drives whose count and enable stood still
    if (node8_bound) begin
      for (int x = (previous_drive + 1) % NUM_PORTS; ; x = (x + 1) % NUM_PORTS) begin
        int limit;
        int held;
        limit = int'(limit_at[slot(d - 4)][x]);
        held = units_at(x, d - 2);
        if (units_changed[x] < d - STABLE && enable_changed[x] < d - STABLE && enable_at[slot(d)][x]) begin
          allocation_judged[ROW_LIMIT]++;
          if (x == drive && held >= limit)
            complain(ROW_LIMIT, $sformatf("drive %0d took the descriptor of cycle %0d holding %0d units, limit %0d in cycle d - 4%s", x, d,
                                          held, limit, limit_note(d)));
          if (x != drive && held < limit)
            complain(ROW_LIMIT, $sformatf("drive %0d was passed over at cycle %0d holding %0d units, limit %0d in cycle d - 4%s", x, d,
                                          held, limit, limit_note(d)));
        end
        if (x == drive) break;
      end
    end

    // up to 5 cycles after unit_enable drops
    enabled = 0;
    for (int back = 0; back <= 6; back++) enabled |= enable_at[slot(d - back)][drive];
    allocation_judged[ROW_ENABLE]++;
    if (!enabled) complain(ROW_ENABLE, $sformatf("descriptor to drive %0d at cycle %0d, more than 5 cycles after unit_enable dropped", drive, d));
    if (!pins.unit_enable) allocation_late++;

    // owner and count from cycle d - 1
    if (owner_held(pins.unit_bank, d - 1))
      complain(ROW_OWNER, $sformatf("descriptor of bank %0d to drive %0d at cycle %0d while drive %0d owns it", pins.unit_bank, drive, d,
                                    owner_drive[pins.unit_bank]));
    owner_drive[pins.unit_bank] = drive;
    owner_drop[pins.unit_bank] = -1;
    units[drive]++;
    units_changed[drive] = d - 1;

    descriptors++;
    previous_descriptor = d;
    previous_drive = drive;
    last_descriptor_cycle = d;
    last_descriptor_drive = drive;
    descriptor_cycles.push_back(d);
    if (descriptor_cycles.size() > 16) void'(descriptor_cycles.pop_front());
  endfunction

  // only the owner's first free counts, and it leaves the table and the count from f + 3
  function automatic void bank_free(int drive, int bank);
    longint f;
    f = cycle;
    if (owner_held(bank, f) && owner_drive[bank] == drive && owner_drop[bank] < 0) begin
      owner_drop[bank] = f + 3;
      releases.push_back('{cycle: f + 3, drive: drive});
      units_changed[drive] = f + 3;
    end
    else allocation_judged[ROW_FREE]++;
  endfunction

  function automatic void compare_node8(longint at);
    for (int b = 0; b < WINDOW_BANKS; b++) begin
      bit valid;
      valid = owner_held(b, at);
      allocation_judged[ROW_OWNER]++;
      if (owner_valid_before[b] !== valid || (valid && owner_port_before[b] != 3'(owner_drive[b])))
        complain(ROW_OWNER, $sformatf("bank %0d in cycle %0d: owner table %s, expected %s", b, at,
                                      owner_valid_before[b] ? $sformatf("drive %0d", owner_port_before[b]) : "empty",
                                      valid ? $sformatf("drive %0d", owner_drive[b]) : "empty"));
      if (owner_drop[b] >= 0 && at >= owner_drop[b]) begin
        owner_drive[b] = -1;
        owner_drop[b] = -1;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      allocation_judged[ROW_UNITS]++;
      if (int'(units_before[p]) != units_at(p, at))
        complain(ROW_UNITS, $sformatf("drive_units(%0d) in cycle %0d is %0d, expected %0d", p, at, units_before[p], units_at(p, at)));
    end
    while (releases.size() > 0 && releases[0].cycle <= at) begin
      units[releases[0].drive]--;
      releases.pop_front();
    end
  endfunction

  always @(negedge core_clk) reset_sampled = core_rst_n;

  // each edge judges the cycle that it ends, and node 8's table one cycle later, once a descriptor at d is known
  always @(posedge core_clk) begin
    int valid_count;
    int drive;
    bit moved;
    port_pins_t pins [NUM_PORTS];

    pins = port_pins;
    moved = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (node8_drive_limit[p] != limit_at[slot(cycle - 1)][p]) moved = 1;
      limit_at[slot(cycle)][p] = node8_drive_limit[p];
      enable_at[slot(cycle)][p] = pins[p].unit_enable;
      if (pins[p].unit_enable != pins_before[p].unit_enable) enable_changed[p] = cycle;
    end
    if (moved) last_limit_change_cycle = cycle - 1;
    if (node8_unit_blocks != unit_blocks_at[slot(cycle - 1)]) last_step_change_cycle = cycle - 1;
    unit_blocks_at[slot(cycle)] = node8_unit_blocks;

    if (reset_sampled !== 1'b1) live = 0;
    else if (live < SETTLE) live++;

    if (live < SETTLE || port_pins_bound != '1) clear_model();
    else begin
      if (node8_bound && node8_lba_write === 1'b1) begin
        int target;
        target = int'(node8_lba_drive);
        lba_writes.push_back('{cycle: cycle, drive: target, high: node8_lba_high, data: node8_lba_data});
        drive_written[target] = cycle;
        drive_writes[target] = {drive_writes[target], $sformatf(", %s half written at cycle %0d", node8_lba_high ? "high" : "low", cycle)};
        last_lba_write_cycle = cycle;
      end

      valid_count = 0;
      drive = -1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (pins[p].unit_valid) begin
          valid_count++;
          drive = p;
        end
        if (bus_started) begin
          allocation_judged[ROW_BUS]++;
          if (pins[p].unit_bank != pins[0].unit_bank || pins[p].unit_lba != pins[0].unit_lba || pins[p].unit_seq != pins[0].unit_seq)
            complain(ROW_BUS, $sformatf("port %0d sees bank %0d LBA %0h sequence %0d in cycle %0d, port 0 bank %0d LBA %0h sequence %0d", p,
                                        pins[p].unit_bank, pins[p].unit_lba, pins[p].unit_seq, cycle, pins[0].unit_bank, pins[0].unit_lba,
                                        pins[0].unit_seq));
        end
      end
      if (valid_count > 1) complain(ROW_SPACING, $sformatf("%0d descriptors in cycle %0d", valid_count, cycle));
      if (drive >= 0) begin
        bus_started = 1;
        descriptor(drive, pins[drive]);
      end
      for (int p = 0; p < NUM_PORTS; p++) if (pins[p].free_valid) bank_free(p, int'(pins[p].free_bank));

      if (node8_bound && live == SETTLE) compare_node8(cycle - 1);
    end

    owner_valid_before = node8_owner_valid;
    owner_port_before = node8_owner_port;
    units_before = node8_drive_units;
    pins_before = pins;
    cycle++;
    core_cycle = cycle;
  end

endmodule
