package nhc_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import nhc_ref_model::*;

  int errors = 0;
  int printed_errors = 0;

  function automatic void fail(string text);
    errors++;
    if (printed_errors < 40) $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    printed_errors++;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return next() % 100 < 32'(percent);
    endfunction
  endclass

  typedef struct {
    bit [63:0] sq_base;
    bit [63:0] cq_base;
    bit [63:0] data_base;
    bit [63:0] sq_doorbell;
    bit [63:0] cq_doorbell;
    bit [31:0] nsid;
    bit [19:0] nlb;
    int payload_code;
    bit [15:0] completer_id;
    bit [15:0] requester_id;
    int retry_limit;
  } port_cfg_t;

  typedef struct {
    int tx_ready_pct;
    int tx_ready_run;
    int rx_idle_pct;
    bit use_allowance;
    bit idle_noise;
    bit tx_stop;
  } link_cfg_t;

  typedef struct {
    bit write;
    bit done;
    bit error;
    bit [3:0] node;
    bit [7:0] addr;
    bit [31:0] data;
    realtime at;
  } ring_packet_t;

  typedef enum int {TLP_READ, TLP_COMPLETION_ENTRY, TLP_JUNK, TLP_PROBE} rx_kind_e;

  typedef struct {
    dword_q dws;
    rx_kind_e kind;
    bit [7:0] tag;
    int corrupt_beat;
    int corrupt_kind;
    bit no_start;
    int cq_index;
    bit cq_phase;
    bit [15:0] cid;
    bit [14:0] status;
    int command;
    bit real_entry;
    int unsupported;
    int parity;
    bit expect_ur;
    bit expect_nothing;
  } rx_tlp_t;

  typedef enum int {READ_SQ, READ_DATA, READ_PROBE} read_kind_e;

  typedef struct {
    bit [7:0] tag;
    read_kind_e kind;
    bit [63:0] address;
    int bytes;
    int received;
    int command;
    int first_entry;
    int epoch = 0;
    longint seq;
    int unit_offset;
    bit abandoned;
    bit maybe_lost;
    bit extra;
    bit cut;
    bit [2:0] tc;
    bit [1:0] attr;
    bit [3:0] first_be;
    bit [3:0] last_be;
    bit [31:0] low_half;
    int replaced;
    realtime t_sent;
  } read_t;

  typedef struct {
    int id;
    bit [15:0] cid;
    longint seq;
    int bank;
    bit [63:0] prp1;
    bit [63:0] prp2;
    bit [63:0] slba;
    int sq_index;
    realtime t_doorbell;
    int next_offset;
    int bytes_done;
    bit reject;
    bit [14:0] status;
    bit data_done;
    bit completing;
  } command_t;

  // pins that the sequence drives, and what the components report
  bit pin_core_rst_n = 1'b0;
  bit pin_ring_rst_n = 1'b0;
  bit [NUM_PORTS-1:0] pin_rx_rst_n = '0;
  bit block_rx_ready [NUM_PORTS] = '{default: 1'b0};
  real core_period_ns = 1.0;
  real rx_phase [NUM_PORTS] = '{default: 1.0};
  real ring_phase = 0.6;

  class ingest_control;
    int valid_pct;
    longint target_units;
    bit measuring;
    bit ready_low_allowed;
    longint beats;
    longint accepted;
    longint window_valid;
    longint window_accepted;
    longint stall_after_ready;
    longint valid_before_ready;
    longint ready_low_cycles;
    longint releases_checked;
    realtime first_accept;
    realtime last_accept;
`ifdef NHC_ALLOCATION_CHECK
    int hold_cycles;
`endif

    function new();
      valid_pct = 0;
      target_units = 0;
      measuring = 0;
      ready_low_allowed = 1;
      beats = 0;
      accepted = 0;
      window_valid = 0;
      window_accepted = 0;
      stall_after_ready = 0;
      valid_before_ready = 0;
      ready_low_cycles = 0;
      releases_checked = 0;
      first_accept = 0.0;
      last_accept = 0.0;
`ifdef NHC_ALLOCATION_CHECK
      hold_cycles = 0;
`endif
    endfunction
  endclass

  ingest_control ingest = new();

  // register ring master: the module moves packets between these and the pins
  // a counter rather than an event: in Verilator a class's first wait on a package event can return at once
  longint ring_ticks = 0;

  task automatic ring_edge();
    longint seen_ticks;
    seen_ticks = ring_ticks;
    wait (ring_ticks != seen_ticks);
  endtask

  class ring_port;
    ring_packet_t seen [$];
    bit armed;
    bit drive_valid;
    ring_packet_t drive_packet;
    realtime last_issue;
    realtime last_done;
    longint accesses;
    int busy_retries;

    function new();
      armed = 0;
      drive_valid = 0;
      last_issue = 0.0;
      last_done = 0.0;
      accesses = 0;
      busy_retries = 0;
    endfunction

    function ring_packet_t packet(bit write, int node, int addr, bit [31:0] data, bit done);
      ring_packet_t item;
      item.write = write;
      item.done = done;
      item.error = 0;
      item.node = 4'(node);
      item.addr = 8'(addr);
      item.data = data;
      item.at = 0.0;
      return item;
    endfunction

    // one packet into the ring in the cycle after the next ring_clk edge, without waiting for it
    task automatic post(bit write, int node, int addr, bit [31:0] data, bit done = 0);
      ring_edge();
      drive_packet = packet(write, node, addr, data, done);
      drive_valid = 1;
      last_issue = $realtime;
      ring_edge();
      drive_valid = 0;
    endtask

    task automatic post_pair(ring_packet_t first, ring_packet_t second);
      ring_edge();
      drive_packet = first;
      drive_valid = 1;
      ring_edge();
      drive_packet = second;
      ring_edge();
      drive_valid = 0;
    endtask

    // packets into the ring on consecutive ring_clk cycles
    task automatic post_train(ring_packet_t packets [$]);
      ring_edge();
      foreach (packets[i]) begin
        drive_packet = packets[i];
        drive_valid = 1;
        ring_edge();
      end
      drive_valid = 0;
    endtask

    task automatic collect(int timeout, output bit found, output ring_packet_t item);
      int waited;
      waited = 0;
      while (seen.size() == 0 && waited < timeout) begin
        ring_edge();
        waited++;
      end
      found = seen.size() > 0;
      if (found) item = seen.pop_front();
    endtask

    // send one packet and wait for it to leave the ring
    task automatic access(bit write, int node, int addr, bit [31:0] data, output bit done, output bit error, output bit [31:0] value,
                          output bit lost);
      ring_packet_t item;
      bit found;
      if (seen.size() > 0) begin
        fail($sformatf("ring: %0d packets came out that nobody sent, first node %0d address %02h", seen.size(), seen[0].node, seen[0].addr));
        seen.delete();
      end

      // a packet that follows one that came out at this edge is presented at once, to be taken at the next edge
      if (accesses > 0 && $realtime == last_done) begin
        drive_packet = packet(write, node, addr, data, 0);
        drive_valid = 1;
        last_issue = $realtime;
        ring_edge();
        drive_valid = 0;
      end
      else post(write, node, addr, data);
      collect(80, found, item);
      accesses++;
      lost = !found;
      done = 0;
      error = 0;
      value = '0;
      if (!found) return;
      last_done = $realtime;
      if (item.write != write || item.node != 4'(node) || item.addr != 8'(addr))
        fail($sformatf("ring: sent %s node %0d address %02h, got back %s node %0d address %02h", write ? "write" : "read", node, addr,
                       item.write ? "write" : "read", item.node, item.addr));
      if (!item.done && (item.error || item.data != data))
        fail($sformatf("ring: a packet that was not served came back changed (node %0d address %02h)", node, addr));
      done = item.done;
      error = item.error;
      value = item.data;
    endtask

    task automatic write(int node, int addr, bit [31:0] data, bit expect_error = 0);
      bit done;
      bit error;
      bit lost;
      bit [31:0] value;
      done = 0;
      for (int attempt = 0; attempt < 4 && !done; attempt++) begin
        access(1, node, addr, data, done, error, value, lost);
        if (lost) begin
          fail($sformatf("ring: write to node %0d address %02h was lost", node, addr));
          return;
        end
        if (!done) busy_retries++;
      end
      if (!done) fail($sformatf("ring: write to node %0d address %02h never served", node, addr));
      else if (error != expect_error)
        fail($sformatf("ring: write to node %0d address %02h came back with error %0d", node, addr, error));
    endtask

    task automatic read(int node, int addr, output bit [31:0] value, input bit expect_error = 0);
      bit done;
      bit error;
      bit lost;
      done = 0;
      value = '0;
      for (int attempt = 0; attempt < 4 && !done; attempt++) begin
        access(0, node, addr, 32'd0, done, error, value, lost);
        if (lost) begin
          fail($sformatf("ring: read of node %0d address %02h was lost", node, addr));
          value = '0;
          return;
        end
        if (!done) busy_retries++;
      end
      if (!done) fail($sformatf("ring: read of node %0d address %02h never served", node, addr));
      else if (error != expect_error)
        fail($sformatf("ring: read of node %0d address %02h came back with error %0d", node, addr, error));
      else if (error && value != 0) fail($sformatf("ring: read of node %0d address %02h without a register returned %08h", node, addr, value));
    endtask

    task automatic expect_value(int node, int addr, bit [31:0] expected, string what);
      bit [31:0] value;
      read(node, addr, value);
      if (value != expected) fail($sformatf("ring: %s (node %0d address %02h) reads %08h, expected %08h", what, node, addr, value, expected));
    endtask
  endclass

  ring_port ring = new();

`ifdef NHC_ALLOCATION_CHECK
  // allocator view, written by the probes at the falling edge of core_clk, so each value is the one held in that cycle
  typedef struct packed {
    logic        unit_valid;
    logic [4:0]  unit_bank;
    logic [47:0] unit_lba;
    logic [47:0] unit_seq;
    logic        unit_enable;
    logic        free_valid;
    logic [4:0]  free_bank;
  } port_pins_t;

  port_pins_t port_pins [NUM_PORTS];
  bit [NUM_PORTS-1:0] port_pins_bound = '0;

  bit          node8_bound = 0;
  logic        node8_lba_write;
  logic [2:0]  node8_lba_drive;
  logic        node8_lba_high;
  logic [31:0] node8_lba_data;
  logic [15:0] node8_unit_blocks;
  logic [4:0]  node8_drive_limit [NUM_PORTS];
  logic [4:0]  node8_drive_units [NUM_PORTS];
  logic        node8_owner_valid [WINDOW_BANKS];
  logic [2:0]  node8_owner_port [WINDOW_BANKS];

  // what the allocation checker has seen, for tests that aim a write at a descriptor
  longint core_cycle = 0;
  longint last_descriptor_cycle = -1;
  int last_descriptor_drive = -1;
  longint last_lba_write_cycle = -1;
  longint last_limit_change_cycle = -1;
  longint last_step_change_cycle = -1;
  longint descriptor_cycles [$];

  // rows of the allocation timing, as judged by the checker
  localparam int ALLOCATION_ROWS = 10;
  string allocation_row [ALLOCATION_ROWS] = '{"descriptor spacing", "shared descriptor bus", "sequence number",
                                              "owner from d - 1 to f + 3", "drive_units at d - 2 and f + 2", "lba_base against d",
                                              "unit_blocks against d", "drive_limit from d = w + 5", "descriptor after unit_enable drops",
                                              "ignored bank free"};
  int allocation_fired [ALLOCATION_ROWS] = '{default: 0};
  int allocation_judged [ALLOCATION_ROWS] = '{default: 0};
  int allocation_late = 0;

  // A bind to a module that the design lacks is dropped without a message, so a probe that never sampled fails the run.
  function automatic void allocation_summary();
    string text;
    text = "";
    for (int row = 0; row < ALLOCATION_ROWS; row++) begin
      if (row > 0) text = {text, ", "};
      text = {text, $sformatf("%s %0d of %0d", allocation_row[row], allocation_fired[row], allocation_judged[row])};
    end
    if (port_pins_bound != '1) fail($sformatf("allocation, probes: the partition probe sampled ports %b only", port_pins_bound));
    if (!node8_bound) fail("allocation, probes: the node 8 probe never sampled nhc_top_registers");
    $display("allocation rows fired: %s; %0d descriptors reached a port with unit_enable at 0", text, allocation_late);
  endfunction
`endif

  // bench state shared by every component
  bit [63:0] data_seed = 64'd1;
  int epoch;
  int num_banks = 16;
  random_source random;
  port_cfg_t cfg [NUM_PORTS];
  link_cfg_t link [NUM_PORTS];
  pool_model pool;
  queue_model queue [NUM_PORTS];
  bit links_armed = 1'b0;

  function automatic void collect_complaints();
    while (pool.complaints.size() > 0) fail(pool.complaints.pop_front());
    for (int p = 0; p < NUM_PORTS; p++)
      while (queue[p].complaints.size() > 0) fail(queue[p].complaints.pop_front());
  endfunction

  function automatic bit [63:0] bank_address(int port, int bank);
    return cfg[port].data_base + 64'(bank) * UNIT_BYTES;
  endfunction

  // Pairs are spread evenly along the strip, one column for each port, and the west half holds columns 0 to 3. Ports 0 to 3
  // sit under the west half.
  function automatic bit bank_east(int bank);
    return ((2 * (bank / 2) + 1) * NUM_PORTS) / (2 * ((num_banks + 1) / 2)) >= NUM_PORTS / 2;
  endfunction

  function automatic bit port_east(int port);
    return port >= NUM_PORTS / 2;
  endfunction

  // NVMe drive behind one root port
  class drive_model;
    int port;
    random_source dice;

    // behaviour
    realtime drain_ns;
    realtime lead_ns;
    int read_bytes;
    int max_reads;
    int fetch_max;
    bit alternate;
    realtime pause_from;
    realtime pause_until;
    bit hold;
    bit frozen;
    int resets;
    bit accept_nsid_zero;
    int fail_times [int];
    bit stale_before [int];
    bit wrong_phase_before [int];
    bit not_head_before [int];
    bit [14:0] status_for [int];
    int late_read [int];
    bit vary_fields;
    int field_turn;
    int ordinal_of [longint];
    int new_units;
    longint parity_beats;

    // queues
    bit created;
    int sq_tail;
    int sq_fetch;
    realtime doorbell_time [QUEUE_ENTRIES];
    bit [31:0] sq_buffer [QUEUE_ENTRIES][16];
    longint announced;
    int cq_tail;
    bit cq_phase;
    longint cq_written;
    longint cq_released;
    int completed_history [$];
    int retired_banks [$];

    // commands and reads
    command_t commands [$];
    int next_command;
    read_t served [$];
    read_t pending_ur [bit [7:0]];
    bit [7:0] ur_order [$];
    bit tag_busy [256];
    bit tag_dead [256];
    int next_tag;
    int reads_open;
    int sq_reads_open;
    rx_tlp_t injected [$];
    rx_tlp_t urgent [$];
    realtime urgent_deadline;
    realtime hold_since;
    read_t sent_reads [bit [7:0]];
    int turn;
    int last_east;

    // figures
    longint alternate_reads;
    longint half_switches;
    longint units_completed;
    longint bytes_checked;
    longint data_mismatches;
    longint ur_received;
    longint cpl_received;
    longint cut_reads;
    longint replaced_words;
    bit [63:0] last_word;

    function new(int index);
      port = index;
      dice = new(data_seed ^ 64'(index * 7919 + 17));
      drain_ns = 1200.0;
      lead_ns = 80.0;
      read_bytes = 512;
      max_reads = 16;
      fetch_max = 1;
      alternate = 0;
      turn = 0;
      last_east = -1;
      alternate_reads = 0;
      half_switches = 0;
      pause_from = NEVER;
      pause_until = 0.0;
      hold = 0;
      frozen = 0;
      resets = 0;
      hold_since = NEVER;
      urgent_deadline = 0.0;
      accept_nsid_zero = 0;
      vary_fields = 0;
      field_turn = 0;
      cut_reads = 0;
      replaced_words = 0;
      last_word = '0;
      created = 0;
      foreach (tag_busy[i]) tag_busy[i] = 0;
      foreach (tag_dead[i]) tag_dead[i] = 0;
      next_tag = 1;
      next_command = 0;
      new_units = 0;
      parity_beats = 0;
      reads_open = 0;
      sq_reads_open = 0;
      units_completed = 0;
      bytes_checked = 0;
      data_mismatches = 0;
      ur_received = 0;
      cpl_received = 0;
      reset_queues();
    endfunction

    function void reset_queues();
      sq_tail = 0;
      sq_fetch = 0;
      announced = 0;
      cq_tail = 0;
      cq_phase = 1;
      cq_written = 0;
      cq_released = 0;
      foreach (doorbell_time[i]) doorbell_time[i] = NEVER;
    endfunction

    // software deletes and creates both queues through the controller
    function void delete_queues();
      commands.delete();
      foreach (served[i]) served[i].abandoned = 1;
      foreach (sent_reads[tag]) sent_reads[tag].abandoned = 1;
      sq_reads_open = 0;
      created = 0;
      reset_queues();
    endfunction

    function void create_queues();
      created = 1;
      hold = 0;
      reset_queues();
    endfunction

    // the block's core reset: nothing sent before it is answered any more
    function void core_reset();
      resets++;
      commands.delete();
      foreach (served[i]) tag_dead[served[i].tag] = 1;
      foreach (pending_ur[tag]) tag_dead[tag] = 1;
      foreach (sent_reads[tag]) tag_dead[tag] = 1;
      served.delete();
      pending_ur.delete();
      ur_order.delete();
      sent_reads.delete();
      reads_open = 0;
      sq_reads_open = 0;
      created = 0;
      frozen = 0;
      injected.delete();
      urgent.delete();
      parity_beats = 0;
      reset_queues();
    endfunction

    // the port's rx path was reset: requests in flight may be lost, and the drive waits for software
    function void link_reset();
      foreach (served[i]) served[i].maybe_lost = 1;
      foreach (sent_reads[tag]) sent_reads[tag].maybe_lost = 1;
      foreach (pending_ur[tag]) pending_ur[tag].maybe_lost = 1;
      reads_open = 0;
      sq_reads_open = 0;
      hold = 1;
      hold_since = $realtime;
    endfunction

    function void release_read(read_t read);
      if (read.maybe_lost) return;
      reads_open--;
      if (read.kind == READ_SQ && !read.abandoned) sq_reads_open--;
    endfunction

    function bit paused(realtime now);
      return now >= pause_from && now < pause_until;
    endfunction

    function bit tag_free();
      for (int i = 1; i < 256; i++) if (!tag_busy[i] && !tag_dead[i]) return 1;
      return 0;
    endfunction

    function int allocate_tag();
      for (int i = 0; i < 256; i++) begin
        int tag;
        tag = (next_tag + i) % 256;
        if (tag != 0 && !tag_busy[tag] && !tag_dead[tag]) begin
          next_tag = (tag + 1) % 256;
          tag_busy[tag] = 1;
          return tag;
        end
      end
      return -1;
    endfunction

    function bit idle();
      if (commands.size() > 0 || injected.size() > 0 || sq_fetch != sq_tail) return 0;
      foreach (served[i]) if (!served[i].maybe_lost) return 0;
      foreach (sent_reads[tag]) if (!sent_reads[tag].maybe_lost) return 0;
      foreach (pending_ur[tag]) if (!pending_ur[tag].maybe_lost) return 0;
      return 1;
    endfunction

    function void inject(rx_tlp_t tlp);
      injected.push_back(tlp);
    endfunction

    function rx_tlp_t plain(dword_q dws, rx_kind_e kind);
      rx_tlp_t tlp;
      tlp.dws = dws;
      tlp.kind = kind;
      tlp.tag = 0;
      tlp.corrupt_beat = -1;
      tlp.corrupt_kind = 0;
      tlp.no_start = 0;
      tlp.cq_index = 0;
      tlp.cq_phase = 0;
      tlp.cid = 0;
      tlp.status = 0;
      tlp.command = -1;
      tlp.real_entry = 0;
      tlp.unsupported = 0;
      tlp.parity = 0;
      tlp.expect_ur = 0;
      tlp.expect_nothing = 0;
      return tlp;
    endfunction

    function rx_tlp_t read_request(read_kind_e kind, bit [63:0] address, int bytes, int command, int first_entry, longint number,
                                   int offset);
      rx_tlp_t tlp;
      read_t read;
      int tag;
      tag = allocate_tag();
      read.tag = 8'(tag);
      read.kind = kind;
      read.address = address;
      read.bytes = bytes;
      read.received = 0;
      read.command = command;
      read.first_entry = first_entry;
      read.epoch = epoch;
      read.seq = number;
      read.unit_offset = offset;
      read.abandoned = 0;
      read.maybe_lost = 0;
      read.extra = 0;
      read.cut = 0;
      read.replaced = 0;
      read.t_sent = NEVER;
      sent_reads[8'(tag)] = read;
      tlp = plain(memory_read(address, bytes / 4, cfg[port].requester_id, 8'(tag)), TLP_READ);
      tlp.tag = 8'(tag);

      // every TC and attribute value in turn, and byte enables that leave out leading and trailing bytes
      if (vary_fields) begin
        bit [3:0] leading [4] = '{4'hF, 4'hE, 4'hC, 4'h8};
        bit [3:0] trailing [4] = '{4'hF, 4'h7, 4'h3, 4'h1};
        tlp.dws[0] = with_class(tlp.dws[0], 3'(field_turn % 8), 2'(field_turn / 8 % 4));
        if (bytes == 4) tlp.dws[1][7:0] = {4'h0, 4'(dice.range(0, 15))};
        else tlp.dws[1][7:0] = {trailing[dice.range(0, 3)], leading[dice.range(0, 3)]};
        field_turn++;
      end
      reads_open++;
      if (kind == READ_SQ) sq_reads_open++;
      return tlp;
    endfunction

    // a read of a command's unit beside the drive's own pass over it, which does not count towards the unit's data
    function rx_tlp_t extra_read(int index, int offset, int bytes);
      rx_tlp_t tlp;
      bit [63:0] address;
      address = offset < 4096 ? commands[index].prp1 + 64'(offset) : commands[index].prp2 + 64'(offset - 4096);
      tlp = read_request(READ_DATA, address, bytes, commands[index].id, -1, commands[index].seq, offset);
      sent_reads[tlp.tag].extra = 1;
      return tlp;
    endfunction

    // a read that must be answered with unsupported request (or not at all)
    function rx_tlp_t probe(bit [63:0] address, int dwords, bit expect_ur, bit poisoned = 0);
      rx_tlp_t tlp;
      int tag;
      tag = allocate_tag();
      tlp = plain(memory_read(address, dwords, cfg[port].requester_id, 8'(tag), poisoned), TLP_PROBE);
      tlp.tag = 8'(tag);
      tlp.expect_ur = expect_ur;
      tlp.expect_nothing = !expect_ur;
      tlp.unsupported = expect_ur ? 1 : 0;
      return tlp;
    endfunction

    function rx_tlp_t completion_entry(int index, bit entry_phase, bit [15:0] cid, bit [14:0] status, int command, bit real_entry);
      rx_tlp_t tlp;
      dword_q payload;
      payload.push_back(32'd0);
      payload.push_back(32'd0);
      payload.push_back({16'd0, 11'd0, 5'(sq_fetch)});
      payload.push_back({status, entry_phase, cid});
      tlp = plain(memory_write(cfg[port].cq_base + 64'(16 * index), payload, cfg[port].requester_id, 8'd0), TLP_COMPLETION_ENTRY);
      tlp.cq_index = index;
      tlp.cq_phase = entry_phase;
      tlp.cid = cid;
      tlp.status = status;
      tlp.command = command;
      tlp.real_entry = real_entry;
      return tlp;
    endfunction

    // the next request of this drive, if any is due
    function bit next_tlp(realtime now, output rx_tlp_t tlp);
      if (frozen) return 0;
      if (injected.size() > 0) begin
        tlp = injected.pop_front();
        return 1;
      end

      // one-beat writes, each with a DW parity error, so that every beat is counted and dropped
      if (parity_beats > 0) begin
        parity_beats--;
        tlp = plain(memory_write(64'h0000_0000_0444_0000, dword_q'{32'(parity_beats)}, cfg[port].requester_id, 8'd0), TLP_JUNK);
        tlp.corrupt_beat = 0;
        tlp.parity = 1;
        return 1;
      end
      if (!created || hold || paused(now)) return 0;

      // completion entries
      foreach (commands[i]) begin
        if (!commands[i].completing && (commands[i].data_done || commands[i].reject)
            && (commands[i].reject || now >= commands[i].t_doorbell + drain_ns - lead_ns) && cq_written - cq_released < QUEUE_ENTRIES - 2) begin
          command_t command;
          bit [14:0] status;
          int number;
          commands[i].completing = 1;
          command = commands[i];
          number = ordinal_of.exists(command.seq) ? ordinal_of[command.seq] : -1;
          status = command.status;
          if (fail_times.exists(number) && fail_times[number] > 0) begin
            fail_times[number]--;
            status = {4'b0000, 3'd0, 8'h06};
          end
          else if (status_for.exists(number) && status == 0) status = status_for[number];
          if (stale_before.exists(number) && completed_history.size() > 0) begin
            stale_before.delete(number);
            injected.push_back(completion_entry(cq_tail, cq_phase, 16'(completed_history[$]), 15'd0, -1, 0));
            advance_cq();
          end
          if (wrong_phase_before.exists(number)) begin
            wrong_phase_before.delete(number);
            injected.push_back(completion_entry(cq_tail, !cq_phase, command.cid, 15'd0, -1, 0));
          end
          if (not_head_before.exists(number)) begin
            not_head_before.delete(number);
            injected.push_back(completion_entry((cq_tail + 1) % QUEUE_ENTRIES, cq_tail == QUEUE_ENTRIES - 1 ? !cq_phase : cq_phase,
                                                command.cid, 15'd0, -1, 0));
          end
          if (late_read.exists(number)) begin
            injected.push_back(extra_read(i, 0, late_read[number]));
            late_read.delete(number);
          end
          injected.push_back(completion_entry(cq_tail, cq_phase, command.cid, status, command.id, 1));
          advance_cq();
          tlp = injected.pop_front();
          return 1;
        end
      end

      if (reads_open >= max_reads || !tag_free()) return 0;

      // submission entries
      if (sq_fetch != sq_tail && sq_reads_open < 2) begin
        int count;
        int available;
        available = (sq_tail - sq_fetch + QUEUE_ENTRIES) % QUEUE_ENTRIES;
        count = fetch_max > 1 ? dice.range(1, fetch_max) : 1;
        if (count > available) count = available;
        if (count > QUEUE_ENTRIES - sq_fetch) count = QUEUE_ENTRIES - sq_fetch;
        tlp = read_request(READ_SQ, cfg[port].sq_base + 64'(64 * sq_fetch), 64 * count, -1, sq_fetch, -1, 0);
        sq_fetch = (sq_fetch + count) % QUEUE_ENTRIES;
        return 1;
      end

      // data, unit after unit, or with alternate set one to six DWs from each unit in turn
      for (int n = 0; n < commands.size(); n++) begin
        int i;
        i = alternate ? (n + turn) % commands.size() : n;
        if (!commands[i].reject && commands[i].next_offset < UNIT_BYTES) begin
          int offset;
          int size;
          int page_left;
          bit [63:0] address;
          offset = commands[i].next_offset;
          if (alternate) size = 4 * dice.range(1, 6);
          else if (read_bytes > 0) size = read_bytes;
          else size = 4 * dice.range(1, dice.chance(50) ? 32 : 1024);
          page_left = 4096 - offset % 4096;
          if (size > page_left) size = page_left;
          address = offset < 4096 ? commands[i].prp1 + 64'(offset) : commands[i].prp2 + 64'(offset - 4096);
          tlp = read_request(READ_DATA, address, size, commands[i].id, -1, commands[i].seq, offset);
          commands[i].next_offset += size;
          if (alternate) begin
            turn = i + 1;
            alternate_reads++;
            if (last_east >= 0 && int'(bank_east(commands[i].bank)) != last_east) half_switches++;
            last_east = int'(bank_east(commands[i].bank));
          end
          return 1;
        end
      end
      return 0;
    endfunction

    function void advance_cq();
      cq_tail = (cq_tail + 1) % QUEUE_ENTRIES;
      if (cq_tail == 0) cq_phase = !cq_phase;
      cq_written++;
    endfunction

    function int find_command(int id);
      foreach (commands[i]) if (commands[i].id == id) return i;
      return -1;
    endfunction

    // the controller launched the last beat of a request
    function void tlp_sent(rx_tlp_t tlp, realtime now);
      queue[port].count_unsupported += tlp.unsupported;
      queue[port].count_parity += tlp.parity;
      case (tlp.kind)
        TLP_READ: begin
          if (sent_reads.exists(tlp.tag)) begin
            read_t read;
            read = sent_reads[tlp.tag];
            sent_reads.delete(tlp.tag);
            read.t_sent = now;
            request_fields(tlp, read);
            if (tlp.corrupt_beat >= 0 || (hold && !read.maybe_lost)) begin
              tag_dead[tlp.tag] = 1;
              release_read(read);
            end
            else served.push_back(read);
          end
        end
        TLP_PROBE: begin
          if (tlp.expect_ur) begin
            read_t read;
            read.tag = tlp.tag;
            read.kind = READ_PROBE;
            read.t_sent = now;
            read.abandoned = 0;
            read.maybe_lost = 0;
            request_fields(tlp, read);
            pending_ur[tlp.tag] = read;
            ur_order.push_back(tlp.tag);
          end
          else tag_dead[tlp.tag] = 1;
        end
        TLP_COMPLETION_ENTRY: completion_sent(tlp, now);
        default: ;
      endcase
    endfunction

    function void request_fields(rx_tlp_t tlp, ref read_t read);
      read.tc = tlp.dws[0][22:20];
      read.attr = tlp.dws[0][13:12];
      read.first_be = tlp.dws[1][3:0];
      read.last_be = tlp.dws[1][7:4];
    endfunction

    function void completion_sent(rx_tlp_t tlp, realtime now);
      retire_e outcome;
      int index;
      realtime submitted;
      index = tlp.command >= 0 ? find_command(tlp.command) : -1;
      submitted = index >= 0 ? commands[index].t_doorbell : 0.0;
      outcome = queue[port].completion_entry(tlp.cq_index, tlp.cq_phase, tlp.cid, tlp.status, submitted, now);
      if (!tlp.real_entry) begin
        if (outcome != RETIRE_NOT_HEAD && outcome != RETIRE_STALE && outcome != RETIRE_IGNORED)
          fail($sformatf("port %0d: injected completion entry CID %04h would retire a command", port, tlp.cid));
        return;
      end
      if (index < 0) return;
      case (outcome)
        RETIRE_GOOD: begin
          foreach (served[i])
            if (served[i].kind == READ_DATA && served[i].command == commands[index].id) begin
              served[i].cut = 1;
              cut_reads++;
            end
          completed_history.push_back(int'(tlp.cid));
          retired_banks.push_back(commands[index].bank);
          units_completed++;
          commands.delete(index);
        end
        RETIRE_RETRY, RETIRE_FAILED: commands.delete(index);
        RETIRE_IGNORED: commands.delete(index);
        default: fail($sformatf("port %0d: completion entry for CID %04h is not taken by the model (%s)", port, tlp.cid, outcome.name()));
      endcase
    endfunction

    // a TLP from the block
    function void receive(dword_q tlp, realtime now);
      bit [2:0] fmt;
      bit [4:0] kind;
      if (frozen) return;
      fmt = tlp_fmt(tlp[0]);
      kind = tlp_type(tlp[0]);
      if (kind == TYPE_MEMORY && (fmt == FMT_3DW_DATA || fmt == FMT_4DW_DATA)) doorbell(tlp, now);
      else if (kind == TYPE_COMPLETION && (fmt == FMT_3DW || fmt == FMT_3DW_DATA)) completion(tlp, now);
      else fail($sformatf("port %0d: unexpected TLP from the block, DW0 %08h", port, tlp[0]));
    endfunction

    function void doorbell(dword_q tlp, realtime now);
      bit [63:0] address;
      bit [31:0] value;
      int header;
      header = tlp_header_dwords(tlp[0]);
      address = header == 4 ? {tlp[2], tlp[3][31:2], 2'b00} : {32'd0, tlp[2][31:2], 2'b00};
      if (tlp[0] != header_dw0(tlp_fmt(tlp[0]), TYPE_MEMORY, 1, 0))
        fail($sformatf("port %0d: doorbell DW0 %08h is not a one-DW write with other fields 0", port, tlp[0]));
      if (tlp[1] != {cfg[port].completer_id, 8'd0, 8'h0F})
        fail($sformatf("port %0d: doorbell DW1 %08h, expected requester %04h, tag 0, BE 0/F", port, tlp[1], cfg[port].completer_id));
      if ((header == 4) != (address[63:32] != 0))
        fail($sformatf("port %0d: doorbell to %0h uses a %0d-DW header", port, address, header));
      if (tlp[header - 1][1:0] != 0) fail($sformatf("port %0d: doorbell address bits 1:0 are not 0", port));
      value = tlp[header];
      if (address == cfg[port].sq_doorbell) sq_doorbell(value, now);
      else if (address == cfg[port].cq_doorbell) cq_doorbell(value, now);
      else fail($sformatf("port %0d: write to %0h, which is neither doorbell", port, address));
    endfunction

    function void sq_doorbell(bit [31:0] value, realtime now);
      int moved;
      if (hold && $realtime < hold_since + 100.0) return;
      if (!created || hold) begin
        fail($sformatf("port %0d: SQ doorbell %0d while the port must ring none", port, value));
        return;
      end
      if (value >= QUEUE_ENTRIES) begin
        fail($sformatf("port %0d: SQ doorbell value %0d", port, value));
        return;
      end
      moved = (int'(value) - sq_tail + QUEUE_ENTRIES) % QUEUE_ENTRIES;
      if (moved == 0) fail($sformatf("port %0d: SQ doorbell %0d announces no entry", port, value));
      if (moved + (sq_tail - sq_fetch + QUEUE_ENTRIES) % QUEUE_ENTRIES >= QUEUE_ENTRIES)
        fail($sformatf("port %0d: SQ doorbell %0d overruns entries not yet fetched", port, value));
      for (int i = 0; i < moved; i++) doorbell_time[(sq_tail + i) % QUEUE_ENTRIES] = now;
      announced += moved;
      if (announced - queue[port].consumed > QUEUE_DEPTH)
        fail($sformatf("port %0d: %0d commands outstanding", port, announced - queue[port].consumed));
      sq_tail = int'(value);
    endfunction

    function void cq_doorbell(bit [31:0] value, realtime now);
      longint covered;
      if (hold && $realtime < hold_since + 100.0) begin
        void'(queue[port].head_doorbell(int'(value), now));
        return;
      end
      if (!created || hold) begin
        fail($sformatf("port %0d: CQ doorbell %0d while the port must ring none", port, value));
        return;
      end
      if (value >= QUEUE_ENTRIES) begin
        fail($sformatf("port %0d: CQ doorbell value %0d", port, value));
        return;
      end
      covered = queue[port].head_doorbell(int'(value), now);
      if (covered < 0) fail($sformatf("port %0d: CQ doorbell %0d does not follow the retired entries (head %0d after %0d advances)",
                                      port, value, queue[port].cq_head, queue[port].advances));
      else cq_released = covered;
    endfunction

    function void completion(dword_q tlp, realtime now);
      bit [15:0] completer;
      bit [2:0] status;
      int byte_count;
      bit [15:0] requester;
      bit [7:0] tag;
      bit [6:0] lower;
      bit with_data;
      completer = tlp[1][31:16];
      status = tlp[1][15:13];
      byte_count = int'(tlp[1][11:0]);
      requester = tlp[2][31:16];
      tag = tlp[2][15:8];
      lower = tlp[2][6:0];
      with_data = tlp_fmt(tlp[0]) == FMT_3DW_DATA;
      cpl_received++;
      if (completer != cfg[port].completer_id || requester != cfg[port].requester_id || tlp[1][12] || tlp[2][7])
        fail($sformatf("port %0d: completion DW1 %08h DW2 %08h, expected completer %04h requester %04h", port, tlp[1], tlp[2],
                       cfg[port].completer_id, cfg[port].requester_id));
      if (tlp_type(tlp[0]) != TYPE_COMPLETION) fail($sformatf("port %0d: completion DW0 %08h", port, tlp[0]));
      if (tag_dead[tag]) begin
        fail($sformatf("port %0d: completion for tag %0d, whose request was lost to a reset or must not be answered", port, tag));
        return;
      end
      if (status == STATUS_UNSUPPORTED) begin
        ur_received++;
        if (with_data || byte_count != 4) fail($sformatf("port %0d: unsupported request completion with data or byte count %0d", port, byte_count));
        if (pending_ur.exists(tag) && tlp[0] != completion_dw0(0, pending_ur[tag].tc, pending_ur[tag].attr, 0))
          fail($sformatf("port %0d: unsupported request completion for tag %0d has DW0 %08h, expected %08h with the request's TC and attributes",
                         port, tag, tlp[0], completion_dw0(0, pending_ur[tag].tc, pending_ur[tag].attr, 0)));
        if (served.size() > 0 && served[0].received > 0)
          fail($sformatf("port %0d: completion for tag %0d interleaved with the completions of tag %0d", port, tag, served[0].tag));
        if (pending_ur.exists(tag)) begin
          // requests are answered in arrival order, so only one lost to an rx reset may be passed over
          if (!pending_ur[tag].maybe_lost) begin
            while (ur_order.size() > 0 && ur_order[0] != tag && (!pending_ur.exists(ur_order[0]) || pending_ur[ur_order[0]].maybe_lost))
              void'(ur_order.pop_front());
            if (ur_order.size() > 0 && ur_order[0] != tag)
              fail($sformatf("port %0d: unsupported request completion for tag %0d overtook the one for tag %0d", port, tag, ur_order[0]));
          end
          for (int i = 0; i < ur_order.size(); i++)
            if (ur_order[i] == tag) begin
              ur_order.delete(i);
              break;
            end
          pending_ur.delete(tag);
          tag_busy[tag] = 0;
        end
        else fail($sformatf("port %0d: unexpected unsupported request completion for tag %0d", port, tag));
        return;
      end
      if (status != STATUS_SUCCESS || !with_data) begin
        fail($sformatf("port %0d: completion with status %0d for tag %0d", port, status, tag));
        return;
      end
      while (served.size() > 0 && served[0].tag != tag && served[0].maybe_lost && served[0].received == 0) begin
        read_t lost;
        lost = served.pop_front();
        tag_dead[lost.tag] = 1;
      end
      if (served.size() == 0 || served[0].tag != tag) begin
        fail($sformatf("port %0d: CplD for tag %0d, expected %s", port, tag,
                       served.size() > 0 ? $sformatf("tag %0d (reads are served in order)", served[0].tag) : "none"));
        return;
      end
      data_completion(tlp, byte_count, lower, now);
    endfunction

    function void data_completion(dword_q tlp, int byte_count, bit [6:0] lower, realtime now);
      split_t part;
      int length;
      read_t read;
      read = served[0];
      part = next_split(read.address, read.bytes, read.received, payload_bytes(cfg[port].payload_code), read.first_be, read.last_be);
      length = tlp_length(tlp[0]);
      if (tlp[0][31:10] != completion_dw0(1, read.tc, read.attr, length)[31:10])
        fail($sformatf("port %0d: CplD of tag %0d at offset %0d has DW0 %08h, expected %08h with the request's TC and attributes", port,
                       read.tag, read.received, tlp[0], completion_dw0(1, read.tc, read.attr, length)));
      if (length * 4 != part.bytes || byte_count != part.byte_count || lower != part.lower)
        fail($sformatf("port %0d: CplD of tag %0d at offset %0d has %0d bytes, byte count %0d, lower address %02h; expected %0d, %0d, %02h",
                       port, read.tag, read.received, length * 4, byte_count, lower, part.bytes, part.byte_count, part.lower));
      if (tlp.size() != 3 + length) return;
      if (length * 4 > read.bytes - read.received) length = (read.bytes - read.received) / 4;
      case (read.kind)
        READ_SQ: for (int k = 0; k < length; k++) sq_word(read, read.received / 4 + k, tlp[3 + k], now);
        READ_DATA: begin
          for (int k = 0; k < length; k++) begin
            if (read.cut) cut_word(read.received / 4 + k, tlp[3 + k]);
            else data_word(read, read.received / 4 + k, tlp[3 + k]);
          end
          if (!read.cut) last_word = unit_word(data_seed, read.epoch, read.seq, (read.unit_offset + read.received + 4 * length - 4) / 8);
        end
        default: ;
      endcase
      served[0].received += length * 4;
      if (served[0].received >= served[0].bytes) begin
        read = served.pop_front();
        tag_busy[read.tag] = 0;
        release_read(read);
        if (read.kind == READ_DATA && !read.abandoned && !read.extra) begin
          int index;
          index = find_command(read.command);
          if (index >= 0) begin
            commands[index].bytes_done += read.bytes;
            if (commands[index].bytes_done >= UNIT_BYTES) commands[index].data_done = 1;
          end
        end
      end
    endfunction

    function void data_word(read_t read, int dword, bit [31:0] value);
      int offset;
      bit [63:0] word;
      bit [31:0] expected;
      offset = read.unit_offset + 4 * dword;
      word = unit_word(data_seed, read.epoch, read.seq, offset / 8);
      expected = (offset % 8) == 0 ? word[31:0] : word[63:32];
      bytes_checked += 4;
      if (value != expected) begin
        data_mismatches++;
        if (data_mismatches <= 4)
          fail($sformatf("port %0d: unit %0d byte %0d (bank address %0h) reads %08h, ingest sent %08h", port, read.seq, offset,
                         read.address + 64'(4 * dword), value, expected));
        else if (data_mismatches == 5) fail($sformatf("port %0d: further data mismatches not printed", port));
      end
    endfunction

    // A read whose bank was freed while it was served. A word that the top drops is replaced by the last word that the port
    // received. The run that frees a bank under a read hands out no bank meanwhile, so every word after a replaced one is
    // replaced as well. Such a read starts on a 64-bit word.
    function void cut_word(int dword, bit [31:0] value);
      bit [63:0] word;
      bit [63:0] expected;
      if (dword % 2 == 0) begin
        served[0].low_half = value;
        return;
      end
      word = {value, served[0].low_half};
      expected = unit_word(data_seed, served[0].epoch, served[0].seq, (served[0].unit_offset + 4 * dword) / 8);
      bytes_checked += 8;
      if (served[0].replaced > 0 || word != expected) begin
        if (word == last_word) begin
          served[0].replaced++;
          replaced_words++;
        end
        else begin
          data_mismatches++;
          if (data_mismatches <= 4)
            fail($sformatf("port %0d: unit %0d byte %0d, read while its bank was freed, reads %016h; expected %s", port, served[0].seq,
                           served[0].unit_offset + 4 * dword - 4, word,
                           served[0].replaced > 0 ? $sformatf("the last word received, %016h, behind a replaced word", last_word) :
                           $sformatf("%016h or the last word received, %016h", expected, last_word)));
        end
      end
      last_word = word;
    endfunction

    function void sq_word(read_t read, int dword, bit [31:0] value, realtime now);
      int entry;
      int position;
      entry = (read.first_entry + dword / 16) % QUEUE_ENTRIES;
      position = dword % 16;
      sq_buffer[entry][position] = value;
      if (position == 15 && !read.abandoned) parse_entry(entry, now);
    endfunction

    function void parse_entry(int index, realtime now);
      bit [31:0] entry [16];
      bit [31:0] expected [16];
      bit [15:0] cid;
      bit [63:0] prp1;
      bit [63:0] slba;
      bit [47:0] number;
      int bank;
      bit reject;
      bit [14:0] status;
      entry_kind_e kind;
      command_t command;
      string text;
      realtime unit_end;
      foreach (entry[i]) entry[i] = sq_buffer[index][i];
      cid = entry[0][31:16];
      prp1 = {entry[7], entry[6]};
      slba = {entry[11], entry[10]};
      number = {entry[14], entry[15][15:0]};
      reject = 0;
      status = '0;

      // the bank comes from PRP1, and every other field must match it
      bank = -1;
      if (prp1 >= cfg[port].data_base && prp1 < cfg[port].data_base + 64'(WINDOW_BANKS * UNIT_BYTES)
          && (prp1 - cfg[port].data_base) % UNIT_BYTES == 0)
        bank = int'((prp1 - cfg[port].data_base) / UNIT_BYTES);
      if (bank < 0 || bank >= num_banks) begin
        fail($sformatf("port %0d: SQ entry %0d PRP1 %0h is not a bank of the data window", port, index, prp1));
        reject = 1;
        status = {4'b1000, 3'd0, 8'h13};
        bank = 0;
      end
      submission_entry(cid, cfg[port].nsid, cfg[port].data_base, bank, slba, cfg[port].nlb, longint'(number), expected);
      for (int i = 0; i < 16; i++) begin
        if (entry[i] != expected[i]) begin
          fail($sformatf("port %0d: SQ entry %0d DW%0d (%s) is %08h, expected %08h", port, index, i, entry_field_name(i), entry[i], expected[i]));
          reject = 1;
          status = {4'b1000, 3'd0, 8'h02};
        end
      end
      if (entry[1] == 0) begin
        reject = 1;
        status = {4'b1000, 3'd0, 8'h0B};
        if (!accept_nsid_zero) fail($sformatf("port %0d: SQ entry %0d has NSID 0", port, index));
      end
      foreach (commands[i])
        if (commands[i].cid == cid) fail($sformatf("port %0d: CID %04h is already outstanding", port, cid));

      unit_end = pool.unit_exists(longint'(number)) ? pool.units[number].t_end : NEVER;
      kind = queue[port].observe_entry(cid, longint'(number), bank, slba, unit_end, now);
      if (kind == ENTRY_NEW) begin
        ordinal_of[longint'(number)] = new_units++;
        text = pool.reveal(longint'(number), port, bank, slba, doorbell_time[index]);
        if (text != "") fail(text);
        pool.check_in_order();
      end
      collect_complaints();

      command.id = next_command++;
      command.cid = cid;
      command.seq = longint'(number);
      command.bank = bank;
      command.prp1 = prp1;
      command.prp2 = {entry[9], entry[8]};
      command.slba = slba;
      command.sq_index = index;
      command.t_doorbell = doorbell_time[index];
      command.next_offset = 0;
      command.bytes_done = 0;
      command.reject = reject;
      command.status = status;
      command.data_done = 0;
      command.completing = 0;
      commands.push_back(command);
    endfunction
  endclass

  drive_model drive [NUM_PORTS];

  function automatic void finish_bench();
    collect_complaints();
`ifdef NHC_ALLOCATION_CHECK
    allocation_summary();
`endif
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic bit all_drives_idle();
    for (int p = 0; p < NUM_PORTS; p++) if (!drive[p].idle()) return 0;
    return 1;
  endfunction

endpackage
