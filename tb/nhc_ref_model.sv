package nhc_ref_model;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_PORTS = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_ENTRIES = 32;
  localparam int READ_LATENCY = 5;
  localparam int UNIT_BEATS = 256;
  localparam int UNIT_WORDS = 1024;
  localparam int UNIT_BYTES = 8192;
  localparam int WINDOW_BANKS = 32;
  localparam int TOP_NODE = 8;
  localparam realtime NEVER = 1.0e18;

  // sideband bits
  localparam int BIT_VALID = 128;
  localparam int BIT_START = 129;
  localparam int BIT_END = 130;
  localparam int BIT_DWORDS = 131;
  localparam int BIT_READY = 133;
  localparam int BIT_SIDE_PARITY = 139;
  localparam int BIT_DW_PARITY = 140;

  // TLP formats and types
  localparam bit [2:0] FMT_3DW = 3'b000;
  localparam bit [2:0] FMT_4DW = 3'b001;
  localparam bit [2:0] FMT_3DW_DATA = 3'b010;
  localparam bit [2:0] FMT_4DW_DATA = 3'b011;
  localparam bit [4:0] TYPE_MEMORY = 5'b00000;
  localparam bit [4:0] TYPE_CONFIG0 = 5'b00100;
  localparam bit [4:0] TYPE_COMPLETION = 5'b01010;
  localparam bit [4:0] TYPE_MESSAGE = 5'b10000;
  localparam bit [2:0] STATUS_SUCCESS = 3'd0;
  localparam bit [2:0] STATUS_UNSUPPORTED = 3'd1;

  // partition registers
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_NSID = 'h03;
  localparam int REG_SQ_BASE_LO = 'h04;
  localparam int REG_SQ_BASE_HI = 'h05;
  localparam int REG_CQ_BASE_LO = 'h06;
  localparam int REG_CQ_BASE_HI = 'h07;
  localparam int REG_DATA_BASE_LO = 'h08;
  localparam int REG_DATA_BASE_HI = 'h09;
  localparam int REG_SQ_DOORBELL_LO = 'h0A;
  localparam int REG_SQ_DOORBELL_HI = 'h0B;
  localparam int REG_CQ_DOORBELL_LO = 'h0C;
  localparam int REG_CQ_DOORBELL_HI = 'h0D;
  localparam int REG_MAX_PAYLOAD = 'h0E;
  localparam int REG_COMPLETER_ID = 'h0F;
  localparam int REG_NLB = 'h10;
  localparam int REG_RETRY_LIMIT = 'h11;
  localparam int REG_DISCARD = 'h12;
  localparam int REG_FAILED = 'h13;
  localparam int REG_COUNT_GOOD = 'h14;
  localparam int REG_COUNT_ERRORS = 'h15;
  localparam int REG_COUNT_STALE = 'h16;
  localparam int REG_COUNT_UNSUPPORTED = 'h17;
  localparam int REG_COUNT_PARITY = 'h18;
  localparam int REG_SQ_TAIL = 'h19;
  localparam int REG_CQ_HEAD = 'h1A;

  // top registers
  localparam int TOP_ID = 'h00;
  localparam int TOP_UNIT_BLOCKS = 'h01;
  localparam int TOP_STATUS = 'h02;
  localparam int TOP_FREE_BANKS = 'h03;
  localparam int TOP_UNITS_LO = 'h04;
  localparam int TOP_UNITS_HI = 'h05;
  localparam int TOP_STALL_CYCLES = 'h06;
  localparam int TOP_LBA_BASE = 'h08;
  localparam int TOP_DRIVE_LIMIT = 'h18;
  localparam int TOP_DRIVE_UNITS = 'h20;
  localparam int TOP_OWNER = 'h28;

  typedef bit [31:0] dword_q[$];
  typedef bit [143:0] beat_t;

  // record data

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [63:0] unit_word(bit [63:0] seed, int epoch, longint seq, int word);
    return mix64(seed ^ (64'(epoch) << 56) ^ (64'(seq) << 12) ^ 64'(word));
  endfunction

  function automatic bit [255:0] unit_beat(bit [63:0] seed, int epoch, longint seq, int beat);
    bit [255:0] data;
    for (int i = 0; i < 4; i++) data[64*i +: 64] = unit_word(seed, epoch, seq, 4 * beat + i);
    return data;
  endfunction

  // port bus beats

  function automatic beat_t make_beat(bit [127:0] data, bit valid, bit start, bit last, bit [1:0] dwords, bit ready);
    beat_t beat;
    beat = '0;
    beat[127:0] = data;
    beat[BIT_VALID] = valid;
    beat[BIT_START] = start;
    beat[BIT_END] = last;
    beat[BIT_DWORDS +: 2] = dwords;
    beat[BIT_READY] = ready;
    beat[BIT_SIDE_PARITY] = ^beat[138:128];
    for (int i = 0; i < 4; i++) beat[BIT_DW_PARITY + i] = ^data[32*i +: 32];
    return beat;
  endfunction

  function automatic bit beat_parity_ok(beat_t beat);
    if (beat[BIT_SIDE_PARITY] != ^beat[138:128]) return 0;
    for (int i = 0; i < 4; i++)
      if (beat[BIT_DW_PARITY + i] != ^beat[32*i +: 32]) return 0;
    return 1;
  endfunction

  // TLP headers

  function automatic bit [31:0] header_dw0(bit [2:0] fmt, bit [4:0] kind, int length, bit poisoned);
    bit [31:0] dw;
    dw = '0;
    dw[31:29] = fmt;
    dw[28:24] = kind;
    dw[14] = poisoned;
    dw[9:0] = length[9:0];
    return dw;
  endfunction

  // traffic class and attributes of a request, which every completion of it carries
  function automatic bit [31:0] with_class(bit [31:0] dw0, bit [2:0] tc, bit [1:0] attr);
    dw0[22:20] = tc;
    dw0[13:12] = attr;
    return dw0;
  endfunction

  function automatic bit [31:0] completion_dw0(bit with_data, bit [2:0] tc, bit [1:0] attr, int length);
    return with_class(header_dw0(with_data ? FMT_3DW_DATA : FMT_3DW, TYPE_COMPLETION, with_data ? length : 0, 0), tc, attr);
  endfunction

  function automatic bit [2:0] tlp_fmt(bit [31:0] dw0);
    return dw0[31:29];
  endfunction

  function automatic bit [4:0] tlp_type(bit [31:0] dw0);
    return dw0[28:24];
  endfunction

  function automatic int tlp_length(bit [31:0] dw0);
    return dw0[9:0] == 0 ? 1024 : int'(dw0[9:0]);
  endfunction

  function automatic int tlp_header_dwords(bit [31:0] dw0);
    return dw0[29] ? 4 : 3;
  endfunction

  function automatic int tlp_total_dwords(bit [31:0] dw0);
    return tlp_header_dwords(dw0) + (dw0[30] ? tlp_length(dw0) : 0);
  endfunction

  function automatic dword_q memory_read(bit [63:0] address, int dwords, bit [15:0] requester, bit [7:0] tag, bit poisoned = 0);
    dword_q tlp;
    bit wide;
    wide = address[63:32] != 0;
    tlp.push_back(header_dw0(wide ? FMT_4DW : FMT_3DW, TYPE_MEMORY, dwords, poisoned));
    tlp.push_back({requester, tag, dwords == 1 ? 4'h0 : 4'hF, 4'hF});
    if (wide) tlp.push_back(address[63:32]);
    tlp.push_back({address[31:2], 2'b00});
    return tlp;
  endfunction

  function automatic dword_q memory_write(bit [63:0] address, dword_q payload, bit [15:0] requester, bit [7:0] tag, bit poisoned = 0);
    dword_q tlp;
    bit wide;
    wide = address[63:32] != 0;
    tlp.push_back(header_dw0(wide ? FMT_4DW_DATA : FMT_3DW_DATA, TYPE_MEMORY, payload.size(), poisoned));
    tlp.push_back({requester, tag, payload.size() == 1 ? 4'h0 : 4'hF, 4'hF});
    if (wide) tlp.push_back(address[63:32]);
    tlp.push_back({address[31:2], 2'b00});
    foreach (payload[i]) tlp.push_back(payload[i]);
    return tlp;
  endfunction

  function automatic dword_q completion(bit with_data, bit [15:0] completer, bit [2:0] status, int byte_count, bit [15:0] requester,
                                        bit [7:0] tag, bit [6:0] lower, dword_q payload);
    dword_q tlp;
    tlp.push_back(header_dw0(with_data ? FMT_3DW_DATA : FMT_3DW, TYPE_COMPLETION, with_data ? payload.size() : 0, 0));
    tlp.push_back({completer, status, 1'b0, byte_count[11:0]});
    tlp.push_back({requester, tag, 1'b0, lower});
    if (with_data) foreach (payload[i]) tlp.push_back(payload[i]);
    return tlp;
  endfunction

  // completion splitting of a served read

  typedef struct {
    int offset;
    int bytes;
    int byte_count;
    bit [6:0] lower;
  } split_t;

  function automatic int payload_bytes(int code);
    return 128 << (code == 3 ? 2 : code);
  endfunction

  // first enabled byte of a read, from the start of its first DW
  function automatic int first_enabled(bit [3:0] first_be);
    for (int i = 0; i < 4; i++) if (first_be[i]) return i;
    return 0;
  endfunction

  // byte after the last enabled byte of a read; a one-DW read with no byte enabled counts one byte
  function automatic int enabled_end(int dwords, bit [3:0] first_be, bit [3:0] last_be);
    bit [3:0] enables;
    enables = dwords == 1 ? first_be : last_be;
    for (int i = 3; i >= 0; i--) if (enables[i]) return 4 * (dwords - 1) + i + 1;
    return 1;
  endfunction

  // Whole DWs are returned. The byte count runs from the completion's first enabled byte to the read's last enabled byte,
  // and the lower address is that first enabled byte's, so only the read's first completion can start inside a DW.
  function automatic split_t next_split(bit [63:0] address, int total, int sent, int max_payload, bit [3:0] first_be = 4'hF,
                                        bit [3:0] last_be = 4'hF);
    split_t part;
    bit [63:0] first;
    int room;
    int start;
    first = address + 64'(sent);
    room = sent == 0 ? max_payload - int'(first % 64'(max_payload)) : max_payload;
    start = sent == 0 ? first_enabled(first_be) : sent;
    part.offset = sent;
    part.bytes = total - sent < room ? total - sent : room;
    part.byte_count = (enabled_end(total / 4, first_be, last_be) - start) % 4096;
    part.lower = 7'(address + 64'(start));
    return part;
  endfunction

  // submission entry as the drive must read it

  function automatic void submission_entry(bit [15:0] cid, bit [31:0] nsid, bit [63:0] data_base, int bank, bit [63:0] slba,
                                           bit [19:0] nlb_register, longint seq, output bit [31:0] entry [16]);
    bit [63:0] prp1;
    bit [63:0] prp2;
    bit [47:0] number;
    prp1 = data_base + 64'(bank) * UNIT_BYTES;
    prp2 = prp1 + 4096;
    number = seq[47:0];
    foreach (entry[i]) entry[i] = '0;
    entry[0] = {cid, 8'h00, 8'h01};
    entry[1] = nsid;
    entry[6] = prp1[31:0];
    entry[7] = prp1[63:32];
    entry[8] = prp2[31:0];
    entry[9] = prp2[63:32];
    entry[10] = slba[31:0];
    entry[11] = slba[63:32];
    entry[12] = {2'b00, nlb_register[19:16], 10'b0, nlb_register[15:0]};
    entry[14] = number[47:16];
    entry[15] = {16'hFFFF, number[15:0]};
  endfunction

  function automatic string entry_field_name(int dword);
    case (dword)
      0: return "opcode/CID";
      1: return "NSID";
      2, 3, 4, 5: return "metadata pointer";
      6, 7: return "PRP1";
      8, 9: return "PRP2";
      10, 11: return "SLBA";
      12: return "NLB/PRINFO";
      13: return "DW13";
      14: return "reference tag";
      default: return "application tag";
    endcase
  endfunction

  // register map

  function automatic bit port_reg_exists(int address);
    return address >= 0 && address <= 'h1A;
  endfunction

  function automatic bit port_reg_writable(int address);
    return address == REG_CONTROL || (address >= REG_NSID && address <= REG_RETRY_LIMIT);
  endfunction

  function automatic bit [31:0] port_reg_mask(int address);
    case (address)
      REG_CONTROL: return 32'h0000_0001;
      REG_SQ_BASE_LO: return 32'hFFFF_F800;
      REG_CQ_BASE_LO: return 32'hFFFF_FE00;
      REG_DATA_BASE_LO: return 32'hFFFC_0000;
      REG_SQ_DOORBELL_LO, REG_CQ_DOORBELL_LO: return 32'hFFFF_FFFC;
      REG_MAX_PAYLOAD: return 32'h0000_0003;
      REG_COMPLETER_ID: return 32'h0000_FFFF;
      REG_NLB: return 32'h000F_FFFF;
      REG_RETRY_LIMIT: return 32'h0000_0003;
      REG_STATUS: return 32'h0000_000F;
      REG_FAILED: return 32'h0000_FFFF;
      REG_SQ_TAIL: return 32'h0000_001F;
      REG_CQ_HEAD: return 32'h0000_011F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit [31:0] port_reg_reset(int address, int port);
    case (address)
      REG_ID: return {8'd0, 8'(QUEUE_ENTRIES), 8'(QUEUE_DEPTH), 8'(port)};
      REG_NSID: return 32'd1;
      REG_NLB: return 32'h0008_000F;
      REG_RETRY_LIMIT: return 32'd2;
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit [31:0] port_reg_readback(int address, bit [31:0] written);
    bit [31:0] value;
    value = written & port_reg_mask(address);
    if (address == REG_MAX_PAYLOAD && value == 3) value = 2;
    return value;
  endfunction

  function automatic bit top_reg_exists(int address, int banks);
    if (address >= TOP_ID && address <= TOP_STALL_CYCLES) return 1;
    if (address >= TOP_LBA_BASE && address < TOP_DRIVE_UNITS + NUM_PORTS) return 1;
    return address >= TOP_OWNER && address <= TOP_OWNER + (banks - 1) / 8;
  endfunction

  function automatic bit top_reg_writable(int address);
    return address == TOP_UNIT_BLOCKS || (address >= TOP_LBA_BASE && address < TOP_DRIVE_LIMIT + NUM_PORTS);
  endfunction

  function automatic bit [31:0] top_reg_mask(int address);
    if (address == TOP_UNIT_BLOCKS) return 32'h0000_FFFF;
    if (address == TOP_STATUS) return 32'h0000_0003;
    if (address == TOP_FREE_BANKS) return 32'h0000_003F;
    if (address == TOP_UNITS_HI) return 32'h0000_FFFF;
    if (address >= TOP_LBA_BASE && address < TOP_DRIVE_LIMIT) return address[0] ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    if (address >= TOP_DRIVE_LIMIT && address < TOP_OWNER) return 32'h0000_001F;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit [31:0] top_reg_reset(int address, int banks);
    if (address == TOP_ID) return {16'd0, 8'(NUM_PORTS), 8'(banks)};
    if (address == TOP_UNIT_BLOCKS) return 32'd16;
    if (address == TOP_FREE_BANKS) return 32'(banks);
    if (address >= TOP_DRIVE_LIMIT && address < TOP_DRIVE_UNITS) return 32'd4;
    return 32'd0;
  endfunction

  function automatic int effective_limit(int written);
    int value;
    value = written & 'h1F;
    if (value == 0) return 1;
    return value > QUEUE_DEPTH ? QUEUE_DEPTH : value;
  endfunction

  // time intervals in which a drive may (or must) be unable to take descriptors

  class interval_list;
    realtime opened [$];
    realtime closed [$];

    function void clear();
      opened.delete();
      closed.delete();
    endfunction

    function void open(realtime at);
      if (opened.size() > 0 && closed[$] >= NEVER) return;
      opened.push_back(at);
      closed.push_back(NEVER);
    endfunction

    function void close(realtime at);
      if (opened.size() > 0 && closed[$] >= NEVER) closed[$] = at;
    endfunction

    function bit overlaps(realtime from_time, realtime to_time);
      foreach (opened[i])
        if (opened[i] <= to_time && closed[i] >= from_time) return 1;
      return 0;
    endfunction

    function bit covers(realtime from_time, realtime to_time);
      foreach (opened[i])
        if (opened[i] <= from_time && closed[i] >= to_time) return 1;
      return 0;
    endfunction
  endclass

  // stripe allocation, LBAs and bank use of one epoch (the time between core resets)

  typedef struct {
    realtime t_first;
    realtime t_end;
    bit ended;
    bit revealed;
    int drive;
    int bank;
    bit [63:0] slba;
    realtime t_bound;
    realtime t_free_lo;
    realtime t_free_hi;
    bit delivered;
    bit discarded;
    bit checked;
  } unit_t;

  class pool_model;
    int unit_blocks;
    bit [47:0] next_lba [NUM_PORTS];
    int limit [NUM_PORTS];
`ifdef NHC_ALLOCATION_CHECK
    int limit_before [NUM_PORTS];
    realtime limit_from [NUM_PORTS];
    realtime limit_to [NUM_PORTS];
    bit lba_from_pins;
    bit [47:0] pin_lba [longint];
`endif
    interval_list maybe_off [NUM_PORTS];
    interval_list surely_off [NUM_PORTS];
    unit_t units [$];
    int checked;
    int previous_drive;
    realtime previous_decision;
    int bank_unit [WINDOW_BANKS];
    realtime epoch_start;
    string complaints [$];

    function new();
      foreach (maybe_off[i]) maybe_off[i] = new();
      foreach (surely_off[i]) surely_off[i] = new();
      reset(0.0);
    endfunction

    function void reset(realtime at);
      units.delete();
      checked = 0;
      previous_drive = NUM_PORTS - 1;
      previous_decision = at;
      epoch_start = at;
      unit_blocks = 16;
      foreach (bank_unit[i]) bank_unit[i] = -1;
`ifdef NHC_ALLOCATION_CHECK
      pin_lba.delete();
`endif
      for (int port = 0; port < NUM_PORTS; port++) begin
        next_lba[port] = '0;
        limit[port] = 4;
`ifdef NHC_ALLOCATION_CHECK
        limit_before[port] = 4;
        limit_from[port] = at;
        limit_to[port] = at;
`endif
        maybe_off[port].clear();
        surely_off[port].clear();
        maybe_off[port].open(at);
        surely_off[port].open(at);
      end
    endfunction

    function void complain(string text);
      complaints.push_back(text);
    endfunction

`ifdef NHC_ALLOCATION_CHECK
    // a limit written while units are decided: the allocation checker judges the decisions inside the write's window
    function bit limit_unsure(int port, realtime from_time, realtime to_time);
      return to_time >= limit_from[port] && from_time <= limit_to[port];
    endfunction

    function int limit_at(int port, realtime at);
      return at < limit_from[port] ? limit_before[port] : limit[port];
    endfunction
`endif

    // ingest side
    function void unit_started(longint seq, realtime at);
      unit_t unit;
      if (seq != units.size()) complain($sformatf("unit %0d started out of order", seq));
      unit.t_first = at;
      unit.t_end = NEVER;
      unit.ended = 0;
      unit.revealed = 0;
      unit.drive = -1;
      unit.bank = -1;
      unit.slba = '0;
      unit.t_bound = NEVER;
      unit.t_free_lo = NEVER;
      unit.t_free_hi = NEVER;
      unit.delivered = 0;
      unit.discarded = 0;
      unit.checked = 0;
      units.push_back(unit);
    endfunction

    function void unit_ended(longint seq, realtime at);
      if (seq < units.size()) begin
        units[seq].t_end = at;
        units[seq].ended = 1;
      end
    endfunction

    function bit unit_exists(longint seq);
      return seq >= 0 && seq < units.size() && units[seq].ended;
    endfunction

    // enable windows
    function void port_off_maybe(int port, realtime at);
      maybe_off[port].open(at);
    endfunction

    function void port_off_surely(int port, realtime at);
      surely_off[port].open(at);
    endfunction

    function void port_on_maybe(int port, realtime at);
      surely_off[port].close(at);
    endfunction

    function void port_on_surely(int port, realtime at);
      maybe_off[port].close(at);
    endfunction

    // drive side
    function string reveal(longint seq, int drive, int bank, bit [63:0] slba, realtime bound);
      if (!unit_exists(seq)) return $sformatf("drive %0d got unit %0d, which ingest has not completed", drive, seq);
      if (units[seq].revealed) begin
        if (units[seq].drive != drive) return $sformatf("unit %0d went to drive %0d and to drive %0d", seq, units[seq].drive, drive);
        return $sformatf("unit %0d submitted twice as a new unit to drive %0d", seq, drive);
      end
      units[seq].revealed = 1;
      units[seq].drive = drive;
      units[seq].bank = bank;
      units[seq].slba = slba;
      units[seq].t_bound = bound;
      return "";
    endfunction

    function void free_lo(longint seq, realtime at);
      if (seq >= 0 && seq < units.size() && at < units[seq].t_free_lo) units[seq].t_free_lo = at;
    endfunction

    function void free_hi(longint seq, realtime at);
      if (seq >= 0 && seq < units.size() && at < units[seq].t_free_hi) units[seq].t_free_hi = at;
    endfunction

    function void unfree(longint seq);
      if (seq >= 0 && seq < units.size()) begin
        units[seq].t_free_lo = NEVER;
        units[seq].t_free_hi = NEVER;
        units[seq].delivered = 0;
      end
    endfunction

    function int held_at_most(int drive, int first_unit, realtime at);
      int count;
      count = 0;
      for (int j = 0; j < first_unit; j++)
        if (units[j].drive == drive && !(units[j].t_free_hi + 20.0 < at)) count++;
      return count;
    endfunction

    function int held_at_least(int drive, int first_unit, realtime at);
      int count;
      count = 0;
      for (int j = 0; j < first_unit; j++)
        if (units[j].drive == drive && units[j].t_free_lo > at) count++;
      return count;
    endfunction

    function bit bank_surely_free(int bank, realtime at);
      int last;
      last = bank_unit[bank];
      if (last < 0) return at > epoch_start + 20.0;
      return units[last].t_free_hi + 20.0 < at;
    endfunction

    function bit bank_maybe_free(int bank, realtime at);
      int last;
      last = bank_unit[bank];
      if (last < 0) return 1;
      return units[last].t_free_lo <= at;
    endfunction

    // descriptors are issued in sequence order, so each unit is judged once all before it are known
    function void check_in_order();
      while (checked < units.size() && units[checked].revealed) begin
        check_unit(checked);
        checked++;
      end
    endfunction

    function void check_unit(int k);
      realtime from_time;
      realtime to_time;
      int drive;
      int bank;
      from_time = units[k].t_end > previous_decision ? units[k].t_end : previous_decision;
      to_time = units[k].t_bound;
      drive = units[k].drive;
`ifdef NHC_ALLOCATION_CHECK
      for (int x = (previous_drive + 1) % NUM_PORTS; x != drive; x = (x + 1) % NUM_PORTS) begin
        if (!maybe_off[x].overlaps(from_time, to_time) && !limit_unsure(x, from_time, to_time) &&
            held_at_most(x, k, from_time) < limit_at(x, from_time))
          complain($sformatf("unit %0d went to drive %0d although drive %0d could take it (after drive %0d)", k, drive, x, previous_drive));
      end
      if (surely_off[drive].covers(from_time, to_time))
        complain($sformatf("unit %0d went to drive %0d while that drive was disabled", k, drive));
      else if (!limit_unsure(drive, from_time, to_time) && held_at_least(drive, k, to_time) >= limit_at(drive, to_time))
        complain($sformatf("unit %0d went to drive %0d, which held its limit of %0d units", k, drive, limit_at(drive, to_time)));
      // with lba_base and unit_blocks written during traffic, the LBA is the one that the checker saw at the pins
      if (lba_from_pins) begin
        if (pin_lba.exists(k)) next_lba[drive] = pin_lba[k];
        else complain($sformatf("unit %0d has no descriptor LBA from the pins", k));
      end
`else
      for (int x = (previous_drive + 1) % NUM_PORTS; x != drive; x = (x + 1) % NUM_PORTS) begin
        if (!maybe_off[x].overlaps(from_time, to_time) && held_at_most(x, k, from_time) < limit[x])
          complain($sformatf("unit %0d went to drive %0d although drive %0d could take it (after drive %0d)", k, drive, x, previous_drive));
      end
      if (surely_off[drive].covers(from_time, to_time))
        complain($sformatf("unit %0d went to drive %0d while that drive was disabled", k, drive));
      else if (held_at_least(drive, k, to_time) >= limit[drive])
        complain($sformatf("unit %0d went to drive %0d, which held its limit of %0d units", k, drive, limit[drive]));
`endif
      if (units[k].slba != 64'(next_lba[drive]))
        complain($sformatf("unit %0d at drive %0d has SLBA %0h, expected %0h", k, drive, units[k].slba, next_lba[drive]));
      next_lba[drive] = next_lba[drive] + 48'(unit_blocks);
      bank = units[k].bank;
      for (int b = 0; b < bank; b++)
        if (bank_surely_free(b, units[k].t_first))
          complain($sformatf("unit %0d took bank %0d although bank %0d was free", k, bank, b));
      // beats held in the skid buffer wait for a bank, so the bank is taken between the unit's first and last beat
      if (!bank_maybe_free(bank, units[k].t_end))
        complain($sformatf("unit %0d was written into bank %0d while unit %0d still held it", k, bank, bank_unit[bank]));
      bank_unit[bank] = k;
      units[k].checked = 1;
      previous_drive = drive;
      previous_decision = from_time;
    endfunction

    function int units_ended();
      int count;
      count = 0;
      foreach (units[i]) if (units[i].ended) count++;
      return count;
    endfunction
  endclass

  // queue engine of one port as seen from its drive: slots, command IDs, CQ head and phase, retire outcomes

  typedef enum int {ENTRY_NEW, ENTRY_RESUBMIT, ENTRY_BAD} entry_kind_e;
  typedef enum int {RETIRE_IGNORED, RETIRE_NOT_HEAD, RETIRE_STALE, RETIRE_GOOD, RETIRE_RETRY, RETIRE_FAILED} retire_e;

  class queue_model;
    int port;
    pool_model pool;
    bit busy [QUEUE_DEPTH];
    bit failed [QUEUE_DEPTH];
    bit resubmit [QUEUE_DEPTH];
    bit uncertain [QUEUE_DEPTH];
    bit gen_known [QUEUE_DEPTH];
    int gen [QUEUE_DEPTH];
    int retries [QUEUE_DEPTH];
    longint seq [QUEUE_DEPTH];
    int bank [QUEUE_DEPTH];
    bit [63:0] lba [QUEUE_DEPTH];
    realtime free_since [QUEUE_DEPTH];
    bit enabled;
    bit halted;
    realtime halt_time;
    int cq_head;
    bit phase;
    longint advances;
    longint announced;
    longint advance_seq [$];
    realtime advance_doorbell [$];
    int retry_limit;
    longint consumed;
    int restart_slots [$];
    bit restart_must [$];
    longint count_good;
    longint count_errors;
    longint count_stale;
    longint count_unsupported;
    longint count_parity;
    bit status_error;
    realtime drain_sum;
    int drain_count;
    string complaints [$];

    function new(int index, pool_model shared);
      port = index;
      pool = shared;
      drain_sum = 0.0;
      drain_count = 0;
      core_reset(0.0);
    endfunction

    function void complain(string text);
      complaints.push_back($sformatf("port %0d: %s", port, text));
    endfunction

    function void core_reset(realtime at);
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        busy[s] = 0;
        failed[s] = 0;
        resubmit[s] = 0;
        uncertain[s] = 0;
        // the generation is 0 after a core reset, so the first command of slot s has CID {1, s}
        gen_known[s] = 1;
        gen[s] = 0;
        retries[s] = 0;
        seq[s] = -1;
        bank[s] = -1;
        lba[s] = '0;
        free_since[s] = at;
      end
      enabled = 0;
      halted = 0;
      halt_time = NEVER;
      cq_head = 0;
      phase = 1;
      advances = 0;
      announced = 0;
      advance_seq.delete();
      advance_doorbell.delete();
      retry_limit = 2;
      consumed = 0;
      restart_slots.delete();
      restart_must.delete();
      count_good = 0;
      count_errors = 0;
      count_stale = 0;
      count_unsupported = 0;
      count_parity = 0;
      status_error = 0;
    endfunction

    // control.enable rising edge
    function void enable_rise(realtime at);
      if (restart_slots.size() > 0) finish_restart();
      enabled = 1;
      halted = 0;
      consumed = 0;
      cq_head = 0;
      phase = 1;
      advances = 0;
      announced = 0;
      advance_seq.delete();
      advance_doorbell.delete();
      status_error = 0;
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        if (busy[s] && !failed[s]) begin
          restart_slots.push_back(s);
          restart_must.push_back(!uncertain[s]);
          resubmit[s] = 1;
        end
      end
    endfunction

    function void enable_fall(realtime at);
      enabled = 0;
    endfunction

    // an rx reset halts the port; retires not yet shown by a head doorbell may not have happened
    function void halt(realtime at);
      halted = 1;
      halt_time = at;
      // a free slot may have been submitted into an entry that the drive never fetched
      for (int s = 0; s < QUEUE_DEPTH; s++) if (!busy[s]) gen_known[s] = 0;
      for (longint n = announced; n < advances; n++) begin
        longint number;
        number = advance_seq[n - announced];
        if (number < 0) continue;
        for (int s = 0; s < QUEUE_DEPTH; s++) begin
          if (!busy[s] && seq[s] == number) begin
            busy[s] = 1;
            uncertain[s] = 1;
          end
        end
      end
    endfunction

    function void resolve_retired(int s);
      uncertain[s] = 0;
      busy[s] = 0;
      resubmit[s] = 0;
      pool.free_hi(seq[s], halt_time + 200.0);
      free_since[s] = halt_time + 200.0;
    endfunction

    function void resolve_kept(int s);
      uncertain[s] = 0;
      count_good--;
      pool.unfree(seq[s]);
    endfunction

    function void finish_restart();
      foreach (restart_slots[i]) begin
        if (restart_must[i]) complain($sformatf("slot %0d was not resubmitted after restart", restart_slots[i]));
        else resolve_retired(restart_slots[i]);
      end
      restart_slots.delete();
      restart_must.delete();
    endfunction

    // the drive read SQ entry; returns whether it is a new unit or a resubmission
    function entry_kind_e observe_entry(bit [15:0] cid, longint number, int bank_index, bit [63:0] slba, realtime unit_end, realtime now);
      int s;
      int g;
      int position;
      bit late;
      late = 0;
      s = cid[3:0];
      g = cid[15:4];
      if (restart_slots.size() > 0) begin
        position = -1;
        foreach (restart_slots[i]) if (restart_slots[i] == s && position < 0) position = i;
        if (position >= 0 && seq[s] == number) begin
          for (int i = 0; i < position; i++) begin
            if (restart_must[0]) complain($sformatf("slot %0d resubmitted before slot %0d after restart", s, restart_slots[0]));
            else resolve_retired(restart_slots[0]);
            void'(restart_slots.pop_front());
            void'(restart_must.pop_front());
          end
          if (uncertain[s]) resolve_kept(s);
          void'(restart_slots.pop_front());
          void'(restart_must.pop_front());
          return resubmission(s, g, number, bank_index, slba);
        end
        // a kept slot that the drive never fetched is new to the model; slots before it in slot order are due first
        while (restart_slots.size() > 0 && restart_slots[0] < s) begin
          if (restart_must[0]) complain($sformatf("slot %0d was not resubmitted before slot %0d after restart", restart_slots[0], s));
          else resolve_retired(restart_slots[0]);
          void'(restart_slots.pop_front());
          void'(restart_must.pop_front());
        end
        late = 1;
      end
      if (resubmit[s]) return resubmission(s, g, number, bank_index, slba);
      if (busy[s]) begin
        complain($sformatf("CID %04h reuses slot %0d, which holds unit %0d", cid, s, seq[s]));
        return ENTRY_BAD;
      end
      if (gen_known[s] && g != (gen[s] + 1) % 4096 && !(late && g == (gen[s] + 2) % 4096))
        complain($sformatf("slot %0d generation went from %0d to %0d", s, gen[s], g));
      for (int lower = 0; lower < s; lower++)
        if (!busy[lower] && free_since[lower] + 20.0 < unit_end)
          complain($sformatf("unit %0d took slot %0d although slot %0d was free", number, s, lower));
      busy[s] = 1;
      failed[s] = 0;
      resubmit[s] = 0;
      uncertain[s] = 0;
      gen_known[s] = 1;
      gen[s] = g;
      retries[s] = 0;
      seq[s] = number;
      bank[s] = bank_index;
      lba[s] = slba;
      return ENTRY_NEW;
    endfunction

    function entry_kind_e resubmission(int s, int g, longint number, int bank_index, bit [63:0] slba);
      resubmit[s] = 0;
      if (gen_known[s] && g != (gen[s] + 1) % 4096)
        complain($sformatf("resubmitted slot %0d has generation %0d, expected %0d", s, g, (gen[s] + 1) % 4096));
      if (number != seq[s] || bank_index != bank[s] || slba != lba[s])
        complain($sformatf("resubmitted slot %0d carries unit %0d bank %0d LBA %0h, expected unit %0d bank %0d LBA %0h",
                           s, number, bank_index, slba, seq[s], bank[s], lba[s]));
      gen_known[s] = 1;
      gen[s] = g;
      return ENTRY_RESUBMIT;
    endfunction

    function bit cid_matches(bit [15:0] cid);
      int s;
      s = cid[3:0];
      return busy[s] && !failed[s] && !resubmit[s] && gen_known[s] && gen[s] == int'(cid[15:4]);
    endfunction

    // a completion entry as the block must handle it, in arrival order
    function retire_e completion_entry(int index, bit entry_phase, bit [15:0] cid, bit [14:0] status, realtime entry_doorbell, realtime now);
      int s;
      if (!enabled || halted) return RETIRE_IGNORED;
      if (index != cq_head || entry_phase != phase) begin
        count_stale++;
        return RETIRE_NOT_HEAD;
      end
      cq_head = (cq_head + 1) % QUEUE_ENTRIES;
      if (cq_head == 0) phase = !phase;
      advances++;
      if (!cid_matches(cid)) begin
        count_stale++;
        advance_seq.push_back(-1);
        advance_doorbell.push_back(0.0);
        return RETIRE_STALE;
      end
      s = cid[3:0];
      consumed++;
      if (status[10:0] == 0) begin
        busy[s] = 0;
        count_good++;
        free_since[s] = NEVER;
        advance_seq.push_back(seq[s]);
        advance_doorbell.push_back(entry_doorbell);
        pool.free_lo(seq[s], now);
        if (seq[s] >= 0 && seq[s] < pool.units.size()) pool.units[seq[s]].delivered = 1;
        return RETIRE_GOOD;
      end
      advance_seq.push_back(-1);
      advance_doorbell.push_back(0.0);
      count_errors++;
      status_error = 1;
      if (retries[s] < retry_limit) begin
        retries[s]++;
        resubmit[s] = 1;
        return RETIRE_RETRY;
      end
      failed[s] = 1;
      return RETIRE_FAILED;
    endfunction

    // CQ head doorbell: returns the number of advances that it announces, or -1
    function longint head_doorbell(int value, realtime now);
      longint target;
      target = -1;
      for (longint n = announced + 1; n <= advances; n++)
        if (n % QUEUE_ENTRIES == value) target = n;
      if (target < 0) return -1;
      while (announced < target) begin
        longint number;
        realtime submitted;
        number = advance_seq.pop_front();
        submitted = advance_doorbell.pop_front();
        announced++;
        if (number >= 0) begin
          for (int s = 0; s < QUEUE_DEPTH; s++)
            if (uncertain[s] && seq[s] == number) begin
              uncertain[s] = 0;
              busy[s] = 0;
              resubmit[s] = 0;
            end
          pool.free_hi(number, now);
          for (int s = 0; s < QUEUE_DEPTH; s++)
            if (!busy[s] && seq[s] == number && free_since[s] >= NEVER) free_since[s] = now;
          drain_sum += now - submitted;
          drain_count++;
        end
      end
      return target;
    endfunction

    function void discard(int s, realtime issued, realtime done);
      if (s < 0 || s >= QUEUE_DEPTH || !failed[s]) return;
      failed[s] = 0;
      busy[s] = 0;
      free_since[s] = done + 20.0;
      pool.free_lo(seq[s], issued);
      pool.free_hi(seq[s], done);
      if (seq[s] >= 0 && seq[s] < pool.units.size()) pool.units[seq[s]].discarded = 1;
    endfunction

    function bit [15:0] failed_mask();
      bit [15:0] mask;
      mask = '0;
      for (int s = 0; s < QUEUE_DEPTH; s++) mask[s] = failed[s];
      return mask;
    endfunction

    function int slots_busy();
      int count;
      count = 0;
      for (int s = 0; s < QUEUE_DEPTH; s++) count += busy[s];
      return count;
    endfunction
  endclass

endpackage
