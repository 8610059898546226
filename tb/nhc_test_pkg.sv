package nhc_test_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import nhc_ref_model::*;
  import nhc_bench_pkg::*;

  class bench_run;
    string test;
    int seed;

    function new(string name, int number);
      test = name;
      seed = number;
    endfunction

    // timing helpers

    function bit near_edge(real at, real offset, real step);
      real ratio;
      real fraction;
      ratio = (at - offset) / step;
      fraction = ratio - $floor(ratio);
      return fraction * step < 0.01 || (1.0 - fraction) * step < 0.01;
    endfunction

    function real nudge(real at);
      for (int attempt = 0; attempt < 40; attempt++) begin
        bit clash;
        clash = near_edge(at, core_period_ns / 4.0, core_period_ns / 2.0) || near_edge(at, ring_phase, 5.0);
        for (int n = 0; n < NUM_PORTS; n++) clash = clash || near_edge(at, rx_phase[n], 1.0);
        if (!clash) return at;
        at += 0.017;
      end
      return at;
    endfunction

    task at_time(real at);
      if (at > $realtime) #(at - $realtime);
    endtask

    task settle(real ns);
      at_time(nudge($realtime + ns));
    endtask

    // configuration

    function void reset_config(int p);
      cfg[p].sq_base = '0;
      cfg[p].cq_base = '0;
      cfg[p].data_base = '0;
      cfg[p].sq_doorbell = '0;
      cfg[p].cq_doorbell = '0;
      cfg[p].nsid = 32'd1;
      cfg[p].nlb = 20'h8000F;
      cfg[p].payload_code = 0;
      cfg[p].completer_id = '0;
      cfg[p].requester_id = 16'((p + 1) << 8);
      cfg[p].retry_limit = 2;
    endfunction

    function void plan_port(int p, bit wide, bit rich = 0);
      bit [63:0] base;
      base = wide ? 64'h0000_0012_0000_0000 : 64'h0000_0000_1000_0000;
      cfg[p].sq_base = base + 64'(p) * 64'h10_0000;
      cfg[p].cq_base = cfg[p].sq_base + 64'h8_0000;
      cfg[p].data_base = (wide ? 64'h0000_0034_0000_0000 : 64'h0000_0000_4000_0000) + 64'(p) * 64'h100_0000;
      cfg[p].sq_doorbell = (wide ? 64'h0000_0056_0000_0000 : 64'h0000_0000_E000_0000) + 64'(p) * 64'h1_0000 + 64'h1008;
      cfg[p].cq_doorbell = cfg[p].sq_doorbell + 64'd4;
      cfg[p].nsid = rich ? 32'(p + 1) : 32'd1;
      cfg[p].nlb = 20'h0000F;
      cfg[p].payload_code = rich ? 1 : 0;
      cfg[p].completer_id = rich ? 16'h0010 + 16'(p) : 16'h0000;
      cfg[p].retry_limit = 2;
    endfunction

    function void steady_link(int p);
      link[p].tx_ready_pct = 100;
      link[p].tx_ready_run = 0;
      link[p].rx_idle_pct = 0;
      link[p].use_allowance = 1;
      link[p].idle_noise = 0;
      link[p].tx_stop = 0;
    endfunction

    function void stalling_link(int p);
      link[p].tx_ready_pct = 60 + random.range(0, 30);
      link[p].tx_ready_run = random.range(2, 16);
      link[p].rx_idle_pct = random.range(5, 30);
      link[p].use_allowance = 1;
      link[p].idle_noise = 1;
      link[p].tx_stop = 0;
    endfunction

    task write_if_changed(int p, int address, bit [31:0] value);
      if (port_reg_readback(address, value) != port_reg_reset(address, p)) ring.write(p, address, value);
    endtask

    task enable_port(int p);
      realtime issued;
      issued = $realtime;
      pool.port_on_maybe(p, issued);
      queue[p].enable_rise(issued);
      ring.write(p, REG_CONTROL, 32'd1);
      pool.port_on_surely(p, ring.last_done + 20.0);
    endtask

    task disable_port(int p);
      pool.port_off_maybe(p, $realtime);
      ring.write(p, REG_CONTROL, 32'd0);
      pool.port_off_surely(p, ring.last_done + 20.0);
      queue[p].enable_fall($realtime);
    endtask

    task program_port(int p);
      write_if_changed(p, REG_SQ_BASE_LO, cfg[p].sq_base[31:0]);
      write_if_changed(p, REG_SQ_BASE_HI, cfg[p].sq_base[63:32]);
      write_if_changed(p, REG_CQ_BASE_LO, cfg[p].cq_base[31:0]);
      write_if_changed(p, REG_CQ_BASE_HI, cfg[p].cq_base[63:32]);
      write_if_changed(p, REG_DATA_BASE_LO, cfg[p].data_base[31:0]);
      write_if_changed(p, REG_DATA_BASE_HI, cfg[p].data_base[63:32]);
      write_if_changed(p, REG_SQ_DOORBELL_LO, cfg[p].sq_doorbell[31:0]);
      write_if_changed(p, REG_SQ_DOORBELL_HI, cfg[p].sq_doorbell[63:32]);
      write_if_changed(p, REG_CQ_DOORBELL_LO, cfg[p].cq_doorbell[31:0]);
      write_if_changed(p, REG_CQ_DOORBELL_HI, cfg[p].cq_doorbell[63:32]);
      write_if_changed(p, REG_MAX_PAYLOAD, 32'(cfg[p].payload_code));
      write_if_changed(p, REG_COMPLETER_ID, 32'(cfg[p].completer_id));
      write_if_changed(p, REG_NSID, cfg[p].nsid);
      write_if_changed(p, REG_NLB, 32'(cfg[p].nlb));
      write_if_changed(p, REG_RETRY_LIMIT, 32'(cfg[p].retry_limit));
      queue[p].retry_limit = cfg[p].retry_limit;
      drive[p].create_queues();
      enable_port(p);
    endtask

    task bring_up(bit [7:0] ports);
      for (int p = 0; p < NUM_PORTS; p++) if (ports[p]) program_port(p);
    endtask

`ifdef NHC_ALLOCATION_CHECK
    task set_limit(int d, int value);
      pool.limit_before[d] = pool.limit[d];
      pool.limit_from[d] = $realtime;
      ring.write(TOP_NODE, TOP_DRIVE_LIMIT + d, 32'(value));
      pool.limit[d] = effective_limit(value);
      pool.limit_to[d] = ring.last_done + 20.0;
    endtask

    // node 8 writes aimed at a coming descriptor

    int write_latency;

    // The write's core cycle is a fixed number of cycles after the ring_clk edge at which it is sent, so it is aimed by the
    // ring_clk edge and by holding ingest back a few cycles, which moves the coming descriptors by as many cycles. Descriptors
    // follow every 256 cycles while ingest runs at one beat per cycle.
    task aimed_write(int address, bit [31:0] data, int offset, int want, output longint written, output longint landed);
      longint edge_cycle;
      longint target;
      int lead;
      int edges;
      int predicted;
      int held [NUM_PORTS];
      ring_edge();
      edge_cycle = core_cycle;
      target = last_descriptor_cycle;
      predicted = last_descriptor_drive;
      for (int d = 0; d < NUM_PORTS; d++) held[d] = int'(node8_drive_units[d]);
      do begin
        target += 256;
        do predicted = (predicted + 1) % NUM_PORTS; while (drive[predicted].paused($realtime) && held[predicted] >= int'(node8_drive_limit[predicted]));
        if (drive[predicted].paused($realtime)) held[predicted]++;
      end while (target < edge_cycle + write_latency + 40 || (want == -2 && drive[predicted].paused($realtime)) || (want >= 0 && predicted != want));
      if (want == -2) address += 2 * predicted;
      lead = int'(target + offset - edge_cycle - write_latency);
      edges = (lead + 9) / 10;
      ingest.hold_cycles = 10 * edges - lead;
      repeat (edges) ring_edge();
      ring.write(TOP_NODE, address, data);
      at_time(nudge($realtime + 300.0));
      written = address == TOP_UNIT_BLOCKS ? last_step_change_cycle : address >= TOP_DRIVE_LIMIT && address < TOP_DRIVE_LIMIT + 8 ?
                last_limit_change_cycle : last_lba_write_cycle;
      landed = target + ingest_shift(target);
    endtask

    function longint ingest_shift(longint target);
      foreach (descriptor_cycles[i]) if (descriptor_cycles[i] >= target && descriptor_cycles[i] < target + 10) return descriptor_cycles[i] - target;
      return 0;
    endfunction

    // lba_base and unit_blocks written in each cycle around a descriptor, and a limit raised for a drive held at its limit
    task writes_beside_descriptors();
      int offsets [6] = '{-4, -3, -2, -1, 0, 1};
      int step_offsets [3] = '{-2, -1, 0};
      int steps [3] = '{24, 16, 40};
      longint written;
      longint nearest;
      longint edge_cycle;
      string text;
      pool.lba_from_pins = 1;
      ring_edge();
      edge_cycle = core_cycle;
      ring.write(TOP_NODE, TOP_LBA_BASE + 2 * 5, 32'h0001_0000);
      write_latency = int'(last_lba_write_cycle - edge_cycle);
      text = "";
      foreach (offsets[i]) begin
        aimed_write(TOP_LBA_BASE, random.next(), offsets[i], -2, written, nearest);
        text = {text, $sformatf(" low %0d", written - nearest)};
      end
      for (int i = 0; i < 2; i++) begin
        aimed_write(TOP_LBA_BASE + 1, 32'(random.range(0, 65535)), 2 * i - 2, -2, written, nearest);
        text = {text, $sformatf(" high %0d", written - nearest)};
      end
      foreach (step_offsets[i]) begin
        aimed_write(TOP_UNIT_BLOCKS, 32'(steps[i]), step_offsets[i], -1, written, nearest);
        text = {text, $sformatf(" unit_blocks %0d", written - nearest)};
      end
      note($sformatf("node 8 writes landed at d%s", text));
    endtask

    // drive d, paused at its limit, is next in turn for the descriptor of cycle w + 4, which must still pass it over
    task limit_beside_descriptor(int d);
      longint written;
      longint landed;
      pool.limit_before[d] = pool.limit[d];
      pool.limit_from[d] = $realtime;
      aimed_write(TOP_DRIVE_LIMIT + d, 32'(pool.limit[d] + 1), -4, (d + 1) % NUM_PORTS, written, landed);
      pool.limit[d] = pool.limit[d] + 1;
      pool.limit_to[d] = $realtime;
      note($sformatf("drive_limit(%0d) written at d - %0d", d, landed - written));
    endtask
`else
    task set_limit(int d, int value);
      ring.write(TOP_NODE, TOP_DRIVE_LIMIT + d, 32'(value));
      pool.limit[d] = effective_limit(value);
    endtask
`endif

    task set_lba(int d, bit [47:0] value);
      ring.write(TOP_NODE, TOP_LBA_BASE + 2 * d, value[31:0]);
      ring.write(TOP_NODE, TOP_LBA_BASE + 2 * d + 1, 32'(value[47:32]));
      pool.next_lba[d] = value;
    endtask

    task set_unit_blocks(int value);
      ring.write(TOP_NODE, TOP_UNIT_BLOCKS, 32'(value));
      pool.unit_blocks = value;
    endtask

    // resets

    task note_core_reset(realtime at);
      epoch++;
      pool.reset(at);
      for (int p = 0; p < NUM_PORTS; p++) begin
        queue[p].core_reset(at);
        drive[p].frozen = 1;
        reset_config(p);
      end
      fork
        begin
          #6.0;
          for (int p = 0; p < NUM_PORTS; p++) drive[p].core_reset();
        end
      join_none
    endtask

    task core_reset_pulse(real length);
      pin_core_rst_n = 1'b0;
      note_core_reset($realtime);
      #(length);
      pin_core_rst_n = 1'b1;
    endtask

    task note_rx_reset(int p, realtime at);
      drive[p].link_reset();
      queue[p].halt(at);
      pool.port_off_maybe(p, at);
      pool.port_off_surely(p, at + 100.0);
    endtask

    task rx_reset_pulse(int p, real length, bit probe);
      pin_rx_rst_n[p] = 1'b0;
      note_rx_reset(p, $realtime);
      if (probe) begin
        drive[p].urgent.push_back(drive[p].probe(64'h0000_0000_0777_0000, 1, 0));
        drive[p].urgent_deadline = $realtime + 3.0;
      end
      #(length);
      pin_rx_rst_n[p] = 1'b1;
    endtask

    task all_reset_pulse(real length);
      realtime at;
      at = $realtime;
      pin_core_rst_n = 1'b0;
      pin_ring_rst_n = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) pin_rx_rst_n[p] = 1'b0;
      // with the core reset, the rx resets do not halt the ports: every port restarts from its reset state
      note_core_reset(at);
      #(length);
      pin_core_rst_n = 1'b1;
      pin_ring_rst_n = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) pin_rx_rst_n[p] = 1'b1;
    endtask

    // waiting

    task wait_accepted(longint units, real timeout);
      real deadline;
      deadline = $realtime + timeout;
      while (ingest.beats < units * UNIT_BEATS && $realtime < deadline) #50.0;
      if (ingest.beats < units * UNIT_BEATS)
        fail($sformatf("ingest took %0d beats of %0d within %0.0f ns", ingest.beats, units * UNIT_BEATS, timeout));
    endtask

    function bit held_failed(longint number);
      for (int p = 0; p < NUM_PORTS; p++)
        for (int s = 0; s < QUEUE_DEPTH; s++)
          if (queue[p].failed[s] && queue[p].seq[s] == number) return 1;
      return 0;
    endfunction

    function bit settled(bit allow_failed, bit show);
      bit quiet;
      quiet = 1;
      collect_complaints();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!drive[p].idle()) begin
          if (show) note($sformatf("port %0d: drive busy, %0d commands, %0d reads", p, drive[p].commands.size(), drive[p].served.size()));
          quiet = 0;
        end
        if (queue[p].enabled && !queue[p].halted && queue[p].announced != queue[p].advances) begin
          if (show) note($sformatf("port %0d: CQ head doorbell announces %0d of %0d entries", p, queue[p].announced, queue[p].advances));
          quiet = 0;
        end
      end
      foreach (pool.units[k]) begin
        if (pool.units[k].ended && !pool.units[k].delivered && !pool.units[k].discarded && !(allow_failed && held_failed(k))) begin
          if (show && quiet) note($sformatf("unit %0d not done: drive %0d revealed %0d", k, pool.units[k].drive, pool.units[k].revealed));
          quiet = 0;
        end
      end
      return quiet;
    endfunction

    task wait_settled(real timeout, bit allow_failed = 0);
      real deadline;
      deadline = $realtime + timeout;
      while (!settled(allow_failed, 0) && $realtime < deadline) #100.0;
      if (!settled(allow_failed, 1)) fail($sformatf("traffic did not settle within %0.0f ns", timeout));
      #200.0;
    endtask

    // checks at the end of a run

    task check_top_registers(bit full);
      bit [31:0] value;
      longint stalls_before;
      int held;
      int drive_held [NUM_PORTS];
      bit [3:0] owner_expected [WINDOW_BANKS];
      held = 0;
      foreach (owner_expected[b]) owner_expected[b] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        drive_held[p] = queue[p].slots_busy();
        held += drive_held[p];
        for (int s = 0; s < QUEUE_DEPTH; s++)
          if (queue[p].busy[s] && queue[p].bank[s] >= 0) owner_expected[queue[p].bank[s]] = {1'b1, 3'(p)};
      end

      // a unit that ingest began but did not finish holds its bank, owned by no drive
      ring.expect_value(TOP_NODE, TOP_FREE_BANKS, 32'(num_banks - held - (ingest.beats % UNIT_BEATS != 0)), "free_banks");
      ring.read(TOP_NODE, TOP_UNITS_LO, value);
      if (value != 32'(pool.units_ended()) && value != 32'(pool.units.size()))
        fail($sformatf("units_lo reads %0d; %0d units were completed and %0d begun at the pins", value, pool.units_ended(), pool.units.size()));
      ring.read(TOP_NODE, TOP_STATUS, value);
      if (value[0]) fail("top status: a completed unit still waits for a drive");
      if (ingest.stall_after_ready > 0 && !value[1]) fail("top status: ingest stalled, but the stall flag is 0");
      if (ingest.ready_low_cycles == 0 && value[1]) fail("top status: stall flag set, but ingest_ready never fell");
      stalls_before = ingest.stall_after_ready;
      ring.read(TOP_NODE, TOP_STALL_CYCLES, value);
      if (value < 32'(stalls_before) || value > 32'(ingest.stall_after_ready + ingest.valid_before_ready))
        fail($sformatf("stall_cycles reads %0d, the source counted %0d (plus up to %0d at the reset release)", value,
                       ingest.stall_after_ready, ingest.valid_before_ready));
      if (!full) return;
      for (int d = 0; d < NUM_PORTS; d++)
        if (drive_held[d] > 0 || d == 0)
          ring.expect_value(TOP_NODE, TOP_DRIVE_UNITS + d, 32'(drive_held[d]), $sformatf("drive_units(%0d)", d));
      for (int word = 0; word <= (num_banks - 1) / 8; word++) begin
        bit [31:0] expected;
        expected = '0;
        for (int b = 8 * word; b < 8 * word + 8 && b < num_banks; b++) expected[4 * (b % 8) +: 4] = owner_expected[b];
        ring.expect_value(TOP_NODE, TOP_OWNER + word, expected, $sformatf("owner word %0d", word));
      end
    endtask

    task check_lba_registers(int drives);
      if (pool.checked != pool.units.size()) return;
      for (int d = 0; d < drives; d++) begin
        ring.expect_value(TOP_NODE, TOP_LBA_BASE + 2 * d, pool.next_lba[d][31:0], $sformatf("lba_base_lo(%0d)", d));
        ring.expect_value(TOP_NODE, TOP_LBA_BASE + 2 * d + 1, 32'(pool.next_lba[d][47:32]), $sformatf("lba_base_hi(%0d)", d));
      end
    endtask

    task check_port_registers(int p, bit counters, bit full);
      bit [31:0] expected;
      ring.expect_value(p, REG_COUNT_GOOD, 32'(queue[p].count_good), "count_good");
      expected = {28'd0, queue[p].failed_mask() != 0, 1'b0, queue[p].status_error, queue[p].halted};
      ring.expect_value(p, REG_STATUS, expected, "status");
      if (counters) begin
        ring.expect_value(p, REG_COUNT_ERRORS, 32'(queue[p].count_errors), "count_errors");
        ring.expect_value(p, REG_COUNT_STALE, 32'(queue[p].count_stale), "count_stale");
        ring.expect_value(p, REG_COUNT_UNSUPPORTED, 32'(queue[p].count_unsupported), "count_unsupported");
        ring.expect_value(p, REG_COUNT_PARITY, 32'(queue[p].count_parity), "count_parity");
      end
      if (!full) return;
      ring.expect_value(p, REG_FAILED, 32'(queue[p].failed_mask()), "failed");
      if (queue[p].enabled && !queue[p].halted) begin
        ring.expect_value(p, REG_SQ_TAIL, 32'(drive[p].sq_tail), "sq_tail");
        ring.expect_value(p, REG_CQ_HEAD, {23'd0, queue[p].phase, 3'd0, 5'(queue[p].cq_head)}, "cq_head");
      end
    endtask

    // every port's good count and status; error counters of the ports in counters; the rest of the state with full
    task final_checks(bit [7:0] counters, bit full);
      collect_complaints();
      foreach (pool.units[k]) begin
        if (!pool.units[k].ended) continue;
        if (!pool.units[k].revealed) fail($sformatf("unit %0d never reached a drive", k));
        else if (!pool.units[k].delivered && !pool.units[k].discarded && !held_failed(k))
          fail($sformatf("unit %0d at drive %0d was never retired", k, pool.units[k].drive));
      end
      if (pool.checked != pool.units_ended()) fail($sformatf("allocation checked for %0d of %0d units", pool.checked, pool.units_ended()));
      check_top_registers(full);
      for (int p = 0; p < NUM_PORTS; p++) check_port_registers(p, counters[p], full);
      collect_complaints();
    endtask

    function real mean_drain();
      real sum;
      int count;
      sum = 0.0;
      count = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        sum += queue[p].drain_sum;
        count += queue[p].drain_count;
      end
      return count > 0 ? sum / count : 0.0;
    endfunction

    function void report_traffic();
      longint bytes;
      longint units;
      bytes = 0;
      units = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        bytes += drive[p].bytes_checked;
        units += drive[p].units_completed;
      end
      note($sformatf("%0d units retired, %0d bytes checked at the drives, %0d beats taken by ingest, epoch %0d", units, bytes,
                     ingest.accepted, epoch));
      for (int p = 0; p < NUM_PORTS; p++)
        if (queue[p].count_good + queue[p].count_errors + queue[p].count_stale + queue[p].count_unsupported + queue[p].count_parity > 0)
          note($sformatf("port %0d: good %0d, errors %0d, stale %0d, unsupported %0d, parity %0d, unsupported completions %0d, tx TLPs %0d",
                         p, queue[p].count_good, queue[p].count_errors, queue[p].count_stale, queue[p].count_unsupported,
                         queue[p].count_parity, drive[p].ur_received, drive[p].cpl_received));
    endfunction

    // start of every run

    task start_bench();
      bit [31:0] value;
      data_seed = mix64(64'(seed) ^ 64'hA5A5_0F0F);
      random = new(data_seed);
      epoch = 0;
      num_banks = 16;
      links_armed = 0;
      pool = new();
      for (int p = 0; p < NUM_PORTS; p++) begin
        queue[p] = new(p, pool);
        reset_config(p);
        steady_link(p);
        drive[p] = new(p);
      end
      pin_core_rst_n = 1'b0;
      pin_ring_rst_n = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) pin_rx_rst_n[p] = 1'b0;

      // every reset at once, longer than the longest minimum
      at_time(nudge(100.0));
      pin_ring_rst_n = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) pin_rx_rst_n[p] = 1'b1;
      at_time(nudge(103.0));
      pin_core_rst_n = 1'b1;
      settle(40.0);
      links_armed = 1;
      ring.armed = 1;
      ring.read(TOP_NODE, TOP_ID, value);
      num_banks = int'(value[7:0]);
      if (value[15:8] != NUM_PORTS || value[31:16] != 0) fail($sformatf("top id reads %08h", value));
      if (num_banks < 12 || num_banks > 20) fail($sformatf("NUM_BANKS reads %0d, outside 12 to 20", num_banks));
      note($sformatf("test %s, seed %0d, NUM_BANKS %0d", test, seed, num_banks));
    endtask

    // sustained record workload

    task test_workload();
      int units;
      real rate;
      realtime traffic_start;
      if (!$value$plusargs("units=%d", units)) units = 40;
      for (int p = 0; p < NUM_PORTS; p++) begin
        plan_port(p, 0);
        cfg[p].payload_code = 1;
        drive[p].drain_ns = 2000.0 * num_banks / 16.0;
      end
      bring_up(8'hFF);
      settle(100.0);
      ingest.ready_low_allowed = 0;
      ingest.measuring = 1;
      ingest.target_units = units;
      ingest.valid_pct = 100;
      traffic_start = $realtime;
      wait_accepted(units, units * 400.0 + 5000.0);
      ingest.measuring = 0;
      wait_settled(20000.0);
      final_checks(8'h01, 0);
      rate = ingest.window_valid > 0 ? 100.0 * ingest.window_accepted / ingest.window_valid : 0.0;
      if (ingest.window_accepted != units * UNIT_BEATS) fail($sformatf("the workload window holds %0d beats", ingest.window_accepted));
      report_traffic();
      $display("FIGURE ingest_rate_pct %0.2f", rate);
      $display("FIGURE unit_drain_ns %0.1f", mean_drain());
      $display("FIGURE banks %0d", num_banks);
      $display("FIGURE traffic_start_ns %0.1f", traffic_start);
      $display("FIGURE traffic_end_ns %0.1f", ingest.last_accept);
    endtask

    // random stalls on every stream, with registers away from their reset values

    task inject_junk(int p);
      rx_tlp_t tlp;
      dword_q payload;
      int kind;
      kind = random.range(0, 3);
      case (kind)
        0: begin
          for (int i = random.range(1, 40); i > 0; i--) payload.push_back(random.next());
          tlp = drive[p].plain(memory_write(64'h0000_0000_0900_0000 + 64'(4 * random.range(0, 4096)), payload, cfg[p].requester_id, 8'd0),
                               TLP_JUNK);
          tlp.unsupported = 1;
        end
        1: begin
          tlp = drive[p].plain(dword_q'{header_dw0(FMT_4DW, TYPE_MESSAGE, 0, 0), {cfg[p].requester_id, 8'd0, 8'h7F}, 32'd0, 32'd0},
                               TLP_JUNK);
          tlp.unsupported = 1;
        end
        default: tlp = drive[p].probe(64'h0000_0000_0A00_0000 + 64'(64 * random.range(0, 1000)), random.range(1, 64), 1);
      endcase
      drive[p].inject(tlp);
    endtask

    task test_stalls();
      int units;
      bit [7:0] junk;
      bit [31:0] readback;
      if (!$value$plusargs("units=%d", units)) units = 14;
      for (int p = 0; p < NUM_PORTS; p++) begin
        plan_port(p, (p + seed) % 2 == 0, 1);
        cfg[p].payload_code = random.range(0, 3);
        cfg[p].nlb = {4'(random.range(0, 15)), 16'h000F};
        drive[p].drain_ns = 1000.0 + real'(random.range(0, 1000));
        drive[p].read_bytes = 0;
        drive[p].fetch_max = 4;
        drive[p].max_reads = random.range(2, 16);
        stalling_link(p);
      end
      set_unit_blocks(24);
      for (int d = 0; d < 4; d++) set_lba(d, {16'(random.range(0, 3)), random.next()} | 48'h0000_FFFF_FF00);

      // a limit of 0 is taken as 1, one above 16 as 16
      set_limit(1, 0);
      ring.read(TOP_NODE, TOP_DRIVE_LIMIT + 1, readback);
      if (readback != 0 && readback != 1) fail($sformatf("drive_limit(1) written with 0 reads %0d", readback));
      set_limit(2, 20);
      ring.read(TOP_NODE, TOP_DRIVE_LIMIT + 2, readback);
      if (readback != 20 && readback != 16) fail($sformatf("drive_limit(2) written with 20 reads %0d", readback));
      set_limit(6, 3);
      bring_up(8'hFF);
      ingest.target_units = units;
      ingest.valid_pct = 55 + random.range(0, 30);
      junk = '0;
      for (int i = 0; i < 4; i++) junk[random.range(0, NUM_PORTS - 1)] = 1'b1;
      fork
        begin
          for (int i = 0; i < 12; i++) begin
            int p;
            #(300.0 + real'(random.range(0, 1000)));
            do p = random.range(0, NUM_PORTS - 1); while (!junk[p]);
            inject_junk(p);
          end
        end
      join_none
      wait_accepted(units, 60000.0);
      wait_settled(30000.0);
      alternate_halves();
      final_checks(junk, 0);
      check_lba_registers(4);
      report_traffic();
    endtask

    // Every drive is paused while ingest fills the empty pool, so that the lowest free bank goes to each drive in turn and
    // every drive holds one unit in each half of the strip. Each drive then reads its two units in turn, one to six DWs at
    // a time, so that its crossbar requests go to its near and its far half by turns.
    task alternate_halves();
      longint first;
      realtime deadline;
      bit ready;
      ring.expect_value(TOP_NODE, TOP_FREE_BANKS, 32'(num_banks), "free_banks before the reads of both halves");
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (pool.limit[p] < 2) set_limit(p, 2);
        steady_link(p);
        drive[p].max_reads = 16;
        drive[p].pause_from = $realtime;
        drive[p].pause_until = NEVER;
      end
      first = pool.units.size();
      ingest.valid_pct = 100;
      ingest.target_units = first + 2 * NUM_PORTS;
      wait_accepted(first + 2 * NUM_PORTS, 10000.0);
      settle(200.0);
      for (int p = 0; p < NUM_PORTS; p++) begin
        drive[p].alternate = 1;
        drive[p].last_east = -1;
        drive[p].pause_until = $realtime;
      end

      // both units of every drive known
      deadline = $realtime + 3000.0;
      do begin
        #20.0;
        ready = 1;
        for (int p = 0; p < NUM_PORTS; p++) if (drive[p].commands.size() < 2) ready = 0;
      end while (!ready && $realtime < deadline);
      for (int p = 0; p < NUM_PORTS; p++) begin
        int near;
        int far;
        near = 0;
        far = 0;
        foreach (drive[p].commands[i])
          if (drive[p].commands[i].seq >= first) begin
            if (bank_east(drive[p].commands[i].bank) == port_east(p)) near++;
            else far++;
          end
        if (near != 1 || far != 1)
          fail($sformatf("port %0d holds %0d near and %0d far units, the reads of both halves need one of each", p, near, far));
      end

      wait_settled(20000.0);
      for (int p = 0; p < NUM_PORTS; p++) begin
        note($sformatf("port %0d: %0d short data reads, %0d of them in the other half from the read before", p, drive[p].alternate_reads,
                       drive[p].half_switches));
        // reading the two units one after the other would switch half once
        if (drive[p].half_switches < UNIT_BYTES / 16)
          fail($sformatf("port %0d: only %0d data reads switched half", p, drive[p].half_switches));
        drive[p].alternate = 0;
      end
    endtask

    // a drive paused for longer than the pool could absorb under strict striping

    task test_pause();
      int units;
      bit [31:0] value;
      int owned;
      realtime start;
      if (!$value$plusargs("units=%d", units)) units = 64;
      for (int p = 0; p < NUM_PORTS; p++) begin
        plan_port(p, 0);
        drive[p].drain_ns = 2000.0 * num_banks / 16.0;
      end
      bring_up(8'hFF);
      settle(100.0);
      start = $realtime;
      drive[2].pause_from = start + 300.0;
      drive[2].pause_until = start + 15300.0;
      ingest.ready_low_allowed = 0;
      ingest.measuring = 1;
      ingest.target_units = units;
      ingest.valid_pct = 100;
`ifdef NHC_ALLOCATION_CHECK
      settle(600.0);
      writes_beside_descriptors();
`endif
      at_time(start + 11000.0);
      ring.expect_value(TOP_NODE, TOP_DRIVE_UNITS + 2, 32'd4, "drive_units(2) of the paused drive");
      owned = 0;
      for (int word = 0; word <= (num_banks - 1) / 8; word++) begin
        ring.read(TOP_NODE, TOP_OWNER + word, value);
        for (int b = 0; b < 8 && 8 * word + b < num_banks; b++) if (value[4 * b +: 4] == 4'b1010) owned++;
      end
      if (owned != 4) fail($sformatf("the owner table gives the paused drive %0d banks, expected 4", owned));
`ifdef NHC_ALLOCATION_CHECK
      limit_beside_descriptor(2);
`endif
      wait_accepted(units, units * 400.0 + 20000.0);
      ingest.measuring = 0;
      if (ingest.last_accept < drive[2].pause_until) fail("ingest ended before the pause did");
      wait_settled(20000.0);
      final_checks(8'h04, 0);
      if (ingest.window_accepted != ingest.window_valid)
        fail($sformatf("ingest took %0d beats in %0d cycles with valid during the pause", ingest.window_accepted, ingest.window_valid));
      report_traffic();
      note($sformatf("paused drive held %0d banks for %0.0f ns; ingest ran at %0.2f%% over %0d cycles", owned,
                     drive[2].pause_until - drive[2].pause_from, 100.0 * ingest.window_accepted / ingest.window_valid, ingest.window_valid));
    endtask

    // core reset alone

    task test_reset_core();
      for (int p = 0; p < 4; p++) plan_port(p, 0);
      bring_up(8'h0F);
      ingest.target_units = 1000;
      ingest.valid_pct = 100;
      wait_accepted(6, 8000.0);
      #(real'(random.range(0, 255)) + 0.37);
      at_time(nudge($realtime));

      // a register write reaches the top node while the core is in reset and is made after it
      fork
        core_reset_pulse(32.0);
        ring.write(TOP_NODE, TOP_UNIT_BLOCKS, 32'd20);
        begin
          drive[1].urgent.push_back(drive[1].probe(64'h0000_0000_0777_0000, 1, 0));
          drive[1].urgent_deadline = $realtime + 3.0;
        end
      join
      ring.expect_value(TOP_NODE, TOP_UNIT_BLOCKS, 32'd20, "unit_blocks written during the core reset");
      ring.expect_value(0, REG_CONTROL, 32'd0, "control after the core reset");
      ring.expect_value(2, REG_SQ_BASE_LO, 32'd0, "sq_base_lo after the core reset");
      settle(200.0);

      // a ring access and an rx request in the first cycle after the reset ends; ingest then fills the pool and stalls
      ingest.target_units = 20;
      core_reset_pulse(32.0);
      fork
        ring.write(3, REG_NSID, 32'h33);
        drive[1].inject(drive[1].probe(64'h0000_0000_0123_4000, 1, 1));
      join
      ring.expect_value(3, REG_NSID, 32'h33, "nsid written in the first ring cycle after the core reset");
      ring.expect_value(TOP_NODE, TOP_UNIT_BLOCKS, 32'd16, "unit_blocks after the second core reset");
      settle(300.0);
      for (int p = 0; p < 4; p++) plan_port(p, 0);
      cfg[3].nsid = 32'h33;
      bring_up(8'h0F);
      wait_accepted(20, 30000.0);
      if (ingest.stall_after_ready == 0) fail("ingest never stalled although no drive took units for the pool's size");
      wait_settled(20000.0);
      final_checks(8'h02, 0);
      report_traffic();
    endtask

    // rx reset of one port alone

    task test_reset_rx();
      rx_tlp_t tail;
      for (int p = 0; p < NUM_PORTS; p++) plan_port(p, 0);
      bring_up(8'hFF);
      ingest.target_units = 28;
      ingest.valid_pct = 100;
      wait_accepted(6, 8000.0);

      // each port's receive path is reset alone, one after another in mid-traffic
      for (int n = 0; n < NUM_PORTS; n++) begin
        int p;
        p = (n + 3) % NUM_PORTS;
        #(real'(random.range(20, 200)));
        while (!block_rx_ready[p]) #1.0;
        // Every other port falls just after a rising edge of its rx_fclk, where the synchronizer costs most tx_clk edges,
        // so the rx ready bound of the Resets section is met with no edge to spare.
        if (n % 2 == 0) at_time(nudge(rx_phase[p] + 1.0 + 2.0 * $ceil(($realtime - 0.7 - rx_phase[p]) / 2.0) + 0.1));
        else at_time(nudge($realtime + 0.3));
        rx_reset_pulse(p, 32.0, 1);

        // beats of a TLP without its start must be dropped, and the first request afterwards served
        if (p == 3) begin
          tail = drive[p].probe(64'h0000_0000_0123_C000, 1, 0);
          tail.no_start = 1;
          drive[p].inject(tail);
          tail = drive[p].plain(memory_write(64'h0000_0000_0123_D000, dword_q'{32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'd6},
                                             cfg[p].requester_id, 8'd0), TLP_JUNK);
          tail.no_start = 1;
          drive[p].inject(tail);
        end
        drive[p].inject(drive[p].probe(64'h0000_0000_0123_8000, 2, 1));
      end
      settle(300.0);
      for (int p = 0; p < NUM_PORTS; p++) ring.expect_value(p, REG_STATUS, 32'd1, "status after the rx reset (halted)");

      // software restarts every port
      for (int p = 0; p < NUM_PORTS; p++) begin
        drive[p].delete_queues();
        disable_port(p);
        drive[p].create_queues();
        enable_port(p);
      end
      ring.expect_value(3, REG_STATUS, 32'd0, "status after restart");
      wait_accepted(28, 30000.0);
      wait_settled(20000.0);
      final_checks(8'h08, 0);
      report_traffic();
    endtask

    // ring reset alone

    task test_reset_ring();
      bit [31:0] value;
      bit found;
      ring_packet_t packet;
      for (int p = 0; p < 4; p++) plan_port(p, 0);
      bring_up(8'h0F);
      ingest.target_units = 20;
      ingest.valid_pct = 100;
      wait_accepted(6, 8000.0);

      // a write in flight is lost with the ring registers
      ring.post(1, 2, REG_RETRY_LIMIT, 32'd3);
      #(25.0 + real'(random.range(0, 40)));
      at_time(nudge($realtime));
      pin_ring_rst_n = 1'b0;
      #80.0;
      pin_ring_rst_n = 1'b1;

      // a read in the first ring cycle after the release meets the synchronizer still in reset
      ring.post(0, TOP_NODE, TOP_ID, 32'd0);
      ring.collect(60, found, packet);
      if (found) fail($sformatf("ring: a packet (node %0d address %02h done %0d) came out after the ring reset", packet.node, packet.addr,
                                packet.done));
      ring.seen.delete();
      ring.read(2, REG_RETRY_LIMIT, value);
      if (value != 2 && value != 3) fail($sformatf("retry_limit of node 2 reads %0d after a write lost to the ring reset", value));
      queue[2].retry_limit = int'(value);
      for (int p = 0; p < 4; p++) ring.expect_value(p, REG_DATA_BASE_LO, cfg[p].data_base[31:0], "data_base_lo kept through the ring reset");
      ring.expect_value(TOP_NODE, TOP_DRIVE_LIMIT + 5, 32'd4, "drive_limit kept through the ring reset");
      wait_accepted(20, 30000.0);
      wait_settled(20000.0);
      final_checks(8'h04, 0);
      report_traffic();
    endtask

    // all resets together at the longest minimum length

    task test_reset_all();
      int iterations;
      if (!$value$plusargs("iterations=%d", iterations)) iterations = 5;
      for (int p = 0; p < 4; p++) begin
        plan_port(p, 0);
        stalling_link(p);
      end
      bring_up(8'h0F);
      ingest.target_units = 1000;
      ingest.valid_pct = 80;
      #(800.0 + real'(random.range(0, 3000)));
      at_time(nudge($realtime));
      all_reset_pulse(80.0);
      for (int p = 0; p < NUM_PORTS; p++) steady_link(p);
      ingest.target_units = 1;
      ingest.valid_pct = 100;

      // the reset is swept across a request crossing rx to core and a ring access crossing to core; odd and even seeds take
      // the two halves of the sweep
      for (int i = 1 + iterations * ((seed + 1) % 2); i <= iterations * (1 + (seed + 1) % 2); i++) begin
        int p;
        real cut;
        p = i % NUM_PORTS;
        settle(150.0);
        check_after_reset(p);
        cut = nudge($realtime + 90.0);
        at_time(cut - 10.0 - real'(i) * 4.7);
        fork
          ring.post(1, p, REG_NSID, 32'h50 + 32'(i));
          begin
            at_time(cut - 2.2 - real'(i) * 0.9);
            drive[p].urgent.push_back(drive[p].probe(64'h0000_0000_0555_0000, 1, 1));
            drive[p].urgent_deadline = $realtime + 2.1;
          end
        join
        at_time(cut);
        all_reset_pulse(80.0);
        settle(300.0);
        foreach (ring.seen[j])
          if (ring.seen[j].at > cut) fail($sformatf("ring: packet for node %0d came out after all resets", ring.seen[j].node));
        ring.seen.delete();
      end
      settle(150.0);
      check_after_reset(0);
      for (int p = 0; p < 4; p++) plan_port(p, 0);
      bring_up(8'h0F);
      ingest.target_units = 8;
      wait_accepted(8, 20000.0);
      wait_settled(20000.0);
      final_checks(8'h00, 0);
      report_traffic();
    endtask

    task check_after_reset(int p);
      bit [31:0] value;
      ring.expect_value(p, REG_NSID, 32'd1, "nsid after all resets");
      wait_accepted(1, 2000.0);
      settle(20.0);
      ring.expect_value(TOP_NODE, TOP_FREE_BANKS, 32'(num_banks - 1), "free_banks with one unit waiting");
      ring.read(TOP_NODE, TOP_STATUS, value);
      if (!value[0]) fail("top status does not show the completed unit waiting for a drive");
    endtask

    // register ring

    task check_reset_values(int node, bit all);
      int top_sample [14] = '{TOP_ID, TOP_UNIT_BLOCKS, TOP_STATUS, TOP_FREE_BANKS, TOP_UNITS_LO, TOP_UNITS_HI, TOP_STALL_CYCLES,
                              TOP_LBA_BASE, TOP_LBA_BASE + 15, TOP_DRIVE_LIMIT, TOP_DRIVE_LIMIT + 7, TOP_DRIVE_UNITS,
                              TOP_DRIVE_UNITS + 7, TOP_OWNER};
      if (node == TOP_NODE) begin
        foreach (top_sample[i])
          ring.expect_value(node, top_sample[i], top_reg_reset(top_sample[i], num_banks),
                            $sformatf("reset value of top register %02h", top_sample[i]));
        ring.expect_value(node, TOP_OWNER + (num_banks - 1) / 8, 32'd0, "reset value of the last owner word");
        return;
      end
      for (int address = 0; address <= 'h1A; address++) begin
        if (address == REG_DISCARD) continue;
        if (!all && address != REG_ID) continue;
        ring.expect_value(node, address, port_reg_reset(address, node), $sformatf("reset value of port register %02h", address));
      end
    endtask

    task test_ring();
      bit [31:0] value;
      bit done;
      bit error;
      bit lost;
      bit found;
      ring_packet_t first;
      ring_packet_t second;
      ring_packet_t train [$];
      ring_packet_t out [$];
      int top_probe [4] = '{TOP_UNIT_BLOCKS, TOP_LBA_BASE, TOP_LBA_BASE + 1, TOP_LBA_BASE + 15};

      check_reset_values(TOP_NODE, 1);
      check_reset_values(0, 1);
      for (int p = 1; p < NUM_PORTS; p++) check_reset_values(p, 0);

      // read and write through every mask of one port and the top
      for (int address = REG_CONTROL; address <= REG_RETRY_LIMIT; address++)
        if (port_reg_writable(address)) ring.write(2, address, 32'hFFFF_FFFF);
      for (int address = REG_CONTROL; address <= REG_RETRY_LIMIT; address++)
        if (port_reg_writable(address))
          ring.expect_value(2, address, port_reg_readback(address, 32'hFFFF_FFFF), $sformatf("port register %02h written with ones", address));

      // reading has no side effect, so a second pass reads the same values
      for (int address = REG_CONTROL; address <= REG_RETRY_LIMIT; address++)
        if (port_reg_writable(address))
          ring.expect_value(2, address, port_reg_readback(address, 32'hFFFF_FFFF), $sformatf("port register %02h read again", address));
      for (int address = REG_RETRY_LIMIT; address >= REG_CONTROL; address--)
        if (port_reg_writable(address)) ring.write(2, address, port_reg_reset(address, 2));
      ring.expect_value(2, REG_SQ_BASE_HI, 32'd0, "sq_base_hi written back to 0");
      foreach (top_probe[i]) begin
        ring.write(TOP_NODE, top_probe[i], 32'hFFFF_FFFF);
        ring.expect_value(TOP_NODE, top_probe[i], top_reg_mask(top_probe[i]), $sformatf("top register %02h written with ones", top_probe[i]));
        ring.write(TOP_NODE, top_probe[i], top_reg_reset(top_probe[i], num_banks));
      end
      ring.write(TOP_NODE, TOP_DRIVE_LIMIT + 3, 32'd9);
      ring.expect_value(TOP_NODE, TOP_DRIVE_LIMIT + 3, 32'd9, "drive_limit(3)");
      ring.write(TOP_NODE, TOP_DRIVE_LIMIT + 3, 32'd4);

      // read-only registers keep their values
      ring.write(2, REG_ID, 32'h0);
      ring.expect_value(2, REG_ID, port_reg_reset(REG_ID, 2), "id after a write");
      ring.write(TOP_NODE, TOP_FREE_BANKS, 32'h0);
      ring.expect_value(TOP_NODE, TOP_FREE_BANKS, 32'(num_banks), "free_banks after a write");
      ring.write(2, REG_COUNT_GOOD, 32'h1234);
      ring.expect_value(2, REG_COUNT_GOOD, 32'd0, "count_good after a write");
      ring.write(2, REG_DISCARD, 32'h0000_0105);
      ring.write(2, REG_DISCARD, 32'h0000_0007);

      // addresses without a register
      ring.read(TOP_NODE, 'h40, value, 1);
      ring.read(TOP_NODE, 'h07, value, 1);
      ring.read(2, 'h1B, value, 1);
      ring.read(5, 'hFF, value, 1);
      ring.write(2, 'h43, 32'hDEAD_BEEF, 1);
      ring.expect_value(2, REG_NSID, 32'd1, "nsid after a write to address 43h");
      ring.write(TOP_NODE, 'h81, 32'd7, 1);
      ring.expect_value(TOP_NODE, TOP_UNIT_BLOCKS, 32'd16, "unit_blocks after a write to address 81h");

      // nodes that do not exist, and packets already served
      ring.access(0, 9, REG_ID, 32'h1111_2222, done, error, value, lost);
      if (lost || done || error || value != 32'h1111_2222) fail($sformatf("ring: packet for node 9 came back lost %0d done %0d error %0d", lost, done, error));
      ring.access(1, 15, REG_NSID, 32'h3333_4444, done, error, value, lost);
      if (lost || done || error || value != 32'h3333_4444) fail($sformatf("ring: packet for node 15 came back lost %0d done %0d error %0d", lost, done, error));
      ring.post(1, 3, REG_NSID, 32'h99, 1);
      ring.collect(80, found, first);
      if (!found || !first.done || first.data != 32'h99) fail("ring: a packet marked done was not passed unchanged");
      ring.expect_value(3, REG_NSID, 32'd1, "nsid after a packet marked done passed its node");

      // a node that is busy passes the next packet with done at 0
      ring.write(4, REG_NSID, 32'h4444);
      ring.post_pair(ring.packet(0, 4, REG_NSID, 32'd0, 0), ring.packet(0, 4, REG_NLB, 32'hABCD, 0));
      ring.collect(80, found, first);
      if (found) ring.collect(80, found, second);
      if (!found) fail("ring: two packets sent back to back did not both come out");
      else begin
        if (first.addr == REG_NLB) begin
          ring_packet_t swap;
          swap = first;
          first = second;
          second = swap;
        end
        if (!first.done || first.data != 32'h4444) fail($sformatf("ring: first packet done %0d data %08h", first.done, first.data));
        if (second.done || second.data != 32'hABCD) fail($sformatf("ring: packet behind a busy node done %0d data %08h", second.done, second.data));
      end
      ring.post_pair(ring.packet(0, 4, REG_NSID, 32'd0, 0), ring.packet(0, 6, REG_NLB, 32'd0, 0));
      ring.collect(80, found, first);
      if (found) ring.collect(80, found, second);
      if (!found || !first.done || !second.done) fail("ring: packets for two nodes sent back to back were not both served");

      // the same pair again right away: no packet may be lost, whatever the node's state
      ring.post_pair(ring.packet(0, 4, REG_NSID, 32'd0, 0), ring.packet(0, 4, REG_NLB, 32'hABCD, 0));
      ring.collect(80, found, first);
      if (found) ring.collect(80, found, second);
      if (!found) fail("ring: a packet sent behind another to the same node was lost");
      else if (!(first.done && first.data == 32'h4444 && (second.done ? second.data == 32'h000F : second.data == 32'hABCD))
               && !(second.done && second.data == 32'h4444 && (first.done ? first.data == 32'h000F : first.data == 32'hABCD)))
        fail($sformatf("ring: packets behind each other came out as %02h done %0d data %08h and %02h done %0d data %08h", first.addr,
                       first.done, first.data, second.addr, second.done, second.data));
      ring.seen.delete();

      // a served packet waits in its node until the slot behind it is empty, then takes the first empty slot
      ring.write(5, REG_NSID, 32'h5555);
      train.push_back(ring.packet(0, 5, REG_NSID, 32'd0, 0));
      for (int i = 0; i < 12; i++) train.push_back(ring.packet(1, 9, 'h60 + i, 32'h9000 + 32'(i), 0));
      ring.post_train(train);
      for (int i = 0; i < train.size(); i++) begin
        ring.collect(80, found, first);
        if (!found) break;
        out.push_back(first);
      end
      if (out.size() != train.size()) fail($sformatf("ring: %0d of %0d packets of a train came out", out.size(), train.size()));
      else begin
        for (int i = 0; i < 12; i++)
          if (out[i].node != 9 || out[i].addr != 8'('h60 + i) || out[i].done || out[i].data != 32'h9000 + 32'(i))
            fail($sformatf("ring: train packet %0d came out as node %0d address %02h done %0d data %08h", i, out[i].node, out[i].addr,
                           out[i].done, out[i].data));
        if (out[12].node != 5 || !out[12].done || out[12].error || out[12].data != 32'h5555)
          fail($sformatf("ring: packet served behind a train came out as node %0d done %0d error %0d data %08h", out[12].node,
                         out[12].done, out[12].error, out[12].data));
        else if (out[12].at - out[11].at > 10.5)
          fail($sformatf("ring: served packet left %0.1f ns after the train's last packet, not in the first empty slot", out[12].at - out[11].at));
      end
      ring.seen.delete();

      report_traffic();
    endtask

    // counters past their low half

    // Every port takes one-beat writes with a DW parity error on every rx_fclk edge, the fastest event that any counter has, until
    // count_parity has passed 65,535. A core reset must then clear both halves of it.
    task test_counters();
      int beats;
      realtime start;
      realtime deadline;
      int pending;
      if (!$value$plusargs("beats=%d", beats)) beats = 65540;
      start = $realtime;
      deadline = start + 2.2 * beats + 2000.0;
      for (int p = 0; p < NUM_PORTS; p++) drive[p].parity_beats = beats;
      do begin
        #500.0;
        pending = -1;
        for (int p = NUM_PORTS - 1; p >= 0; p--) if (drive[p].parity_beats > 0) pending = p;
      end while (pending >= 0 && $realtime < deadline);
      if (pending >= 0) fail($sformatf("port %0d still has %0d beats with parity errors to send", pending, drive[pending].parity_beats));
      note($sformatf("%0d beats with parity errors sent on every port in %0.0f ns", beats, $realtime - start));
      settle(100.0);

      for (int p = 0; p < NUM_PORTS; p++) begin
        ring.expect_value(p, REG_COUNT_PARITY, 32'(queue[p].count_parity), "count_parity past its low half");
        ring.expect_value(p, REG_COUNT_UNSUPPORTED, 32'(queue[p].count_unsupported), "count_unsupported after beats with parity errors");
      end

      report_traffic();

      core_reset_pulse(32.0);
      settle(100.0);
      for (int p = 0; p < NUM_PORTS; p++) ring.expect_value(p, REG_COUNT_PARITY, 32'd0, "count_parity after the core reset");
    endtask

    // completion headers against their requests

    function rx_tlp_t shaped(rx_tlp_t tlp, bit [2:0] tc, bit [1:0] attr, bit [3:0] first_be, bit [3:0] last_be);
      tlp.dws[0] = with_class(tlp.dws[0], tc, attr);
      tlp.dws[1][7:0] = {last_be, first_be};
      return tlp;
    endfunction

    function void check_split(bit [63:0] address, int bytes, int sent, bit [3:0] first_be, bit [3:0] last_be, int byte_count, int lower);
      split_t part;
      part = next_split(address, bytes, sent, 128, first_be, last_be);
      if (part.byte_count != byte_count || part.lower != 7'(lower))
        fail($sformatf("model: %0d bytes at %0h with byte enables %b/%b give byte count %0d and lower address %02h at offset %0d, not %0d and %02h",
                       bytes, address, last_be, first_be, part.byte_count, part.lower, sent, byte_count, lower));
    endfunction

    // submission window, or the unit of the command at index
    function rx_tlp_t window_read(int p, int index, int offset, int bytes);
      if (index < 0) return drive[p].read_request(READ_PROBE, cfg[p].sq_base + 64'(offset), bytes, -1, -1, -1, 0);
      return drive[p].extra_read(index, offset, bytes);
    endfunction

    // every first DW byte enable at length 1, every contiguous last DW byte enable behind four first ones at length 2 and in a
    // 72-DW read split at every payload size, and 186 DWs with the first two bytes left out
    task byte_enable_reads(int p, int index);
      bit [3:0] leading [4] = '{4'hF, 4'hE, 4'hC, 4'h8};
      bit [3:0] trailing [4] = '{4'h1, 4'h3, 4'h7, 4'hF};
      for (int be = 0; be < 16; be++)
        drive[p].inject(shaped(window_read(p, index, 'h200 + 12 * be, 4), 3'(be), 2'(be), 4'(be), 4'h0));

      for (int last = 0; last < 4; last++)
        for (int first = 0; first < 4; first++) begin
          int pair;
          pair = 4 * last + first;
          drive[p].inject(shaped(window_read(p, index, 'h300 + 8 * pair, 8), 3'(pair), 2'(last), leading[first], trailing[last]));
          drive[p].inject(shaped(window_read(p, index, 'h1F0, 288), 3'(pair + 3), 2'(first), leading[first], trailing[last]));
        end

      drive[p].inject(shaped(window_read(p, index, 'h104, 744), 3'd6, 2'b10, 4'b1100, 4'b1111));
    endtask

    task test_completions();
      bit [NUM_PORTS-1:0] shaped_ports;
      realtime deadline;

      // the model against the byte count and lower address tables
      check_split(64'h1000, 4, 0, 4'b1000, 4'b0000, 1, 3);
      check_split(64'h1000, 4, 0, 4'b1001, 4'b0000, 4, 0);
      check_split(64'h1000, 4, 0, 4'b0000, 4'b0000, 1, 0);
      check_split(64'h1104, 744, 0, 4'b1100, 4'b1111, 742, 6);
      check_split(64'h1104, 744, 124, 4'b1100, 4'b1111, 620, 0);
      check_split(64'h1300, 8, 0, 4'b1111, 4'b0001, 5, 0);
      check_split(64'h1300, 8, 0, 4'b1000, 4'b0001, 2, 3);
      check_split(64'h1300, 8, 0, 4'b1110, 4'b0111, 6, 1);
      check_split(64'h11F0, 288, 0, 4'b1100, 4'b0001, 283, 'h72);
      check_split(64'h11F0, 288, 16, 4'b1100, 4'b0001, 269, 0);
      check_split(64'h11F0, 288, 272, 4'b1100, 4'b0011, 14, 0);
      if (completion_dw0(1, 3'd0, 2'b01, 16) != 32'h4A00_1010) fail("model: the CplD of a 16-DW read with TC 0 and attr 01b");

      // The drives' own reads take every TC and attribute value in turn and leave out leading and trailing bytes. Each drive
      // takes one unit in each half of the run, so no bank goes back to a drive that still reads it.
      for (int p = 0; p < NUM_PORTS; p++) begin
        plan_port(p, 0);
        cfg[p].payload_code = p % 4;
        drive[p].read_bytes = 0;
        drive[p].fetch_max = 4;
        drive[p].drain_ns = 800.0;
        drive[p].vary_fields = 1;
      end
      bring_up(8'hFF);
      ingest.target_units = NUM_PORTS;
      ingest.valid_pct = 100;

      for (int p = 0; p < NUM_PORTS; p++) begin
        // one submission entry with TC 0 and attributes 01b (DW0 0000_1010h)
        drive[p].inject(shaped(drive[p].read_request(READ_PROBE, cfg[p].sq_base + 64'h40, 64, -1, -1, -1, 0), 3'd0, 2'b01, 4'hF, 4'hF));

        // reads of the completion window, answered with unsupported request
        for (int i = 0; i < 8; i++)
          drive[p].inject(shaped(drive[p].probe(cfg[p].cq_base + 64'(16 * i), 4, 1), 3'(i), 2'(i + 1), 4'hF, 4'hF));
        byte_enable_reads(p, -1);
      end

      // the same reads of each drive's bank while its slot holds it
      shaped_ports = '0;
      deadline = $realtime + 4000.0;
      while (shaped_ports != '1 && $realtime < deadline) begin
        #10.0;
        for (int p = 0; p < NUM_PORTS; p++)
          if (!shaped_ports[p] && drive[p].commands.size() > 0) begin
            byte_enable_reads(p, 0);
            shaped_ports[p] = 1'b1;
          end
      end
      if (shaped_ports != '1) fail($sformatf("drives %b fetched no command", ~shaped_ports));
      wait_settled(8000.0);

      // Every drive reads 512 bytes of its second unit right ahead of the unit's good completion entry, so the slot frees the
      // bank while the read is served.
      for (int p = 0; p < NUM_PORTS; p++) drive[p].late_read[drive[p].new_units] = 512;
      ingest.target_units = 2 * NUM_PORTS;
      wait_accepted(2 * NUM_PORTS, 4000.0);
      wait_settled(8000.0);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (drive[p].cut_reads != 1) fail($sformatf("drive %0d had %0d reads in service at a good completion entry, the run needs 1", p, drive[p].cut_reads));
        else if (drive[p].replaced_words == 0) fail($sformatf("port %0d: the bank was freed after every word of the read had been served", p));
      end
      note($sformatf("words replaced after the bank was freed: %0d %0d %0d %0d %0d %0d %0d %0d", drive[0].replaced_words,
                     drive[1].replaced_words, drive[2].replaced_words, drive[3].replaced_words, drive[4].replaced_words,
                     drive[5].replaced_words, drive[6].replaced_words, drive[7].replaced_words));
      collect_complaints();
      report_traffic();
    endtask

    // error cases

    // non-posted requests other than memory reads: I/O, type 1 configuration, locked read and the three atomic operations
    task other_requests(int p);
      for (int kind = 0; kind < 6; kind++) begin
        rx_tlp_t item;
        item = drive[p].probe(64'h0000_0000_0333_0000, 1, 1);
        case (kind)
          0: item.dws[0] = header_dw0(FMT_3DW, 5'b00010, 1, 0);
          1: item.dws[0] = header_dw0(FMT_3DW, 5'b00101, 1, 0);
          2: item.dws[0] = header_dw0(FMT_3DW, 5'b00001, 1, 0);
          default: begin
            item.dws[0] = header_dw0(FMT_3DW_DATA, 5'b01100 + 5'(kind - 3), kind == 5 ? 2 : 1, 0);
            item.dws.push_back(32'h0000_0001);
            if (kind == 5) item.dws.push_back(32'h0000_0002);
          end
        endcase
        drive[p].inject(item);
      end
    endtask

    // every port reads a bank that another port holds at the moment
    task foreign_probes();
      for (int p = 0; p < NUM_PORTS; p++) begin
        int bank;
        bank = -1;
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (q == p || q == 4) continue;
          foreach (drive[q].commands[i])
            if (bank < 0 && !drive[q].commands[i].completing && !drive[q].commands[i].reject
                && $realtime - drive[q].commands[i].t_doorbell < 600.0) bank = drive[q].commands[i].bank;
        end
        if (bank >= 0) drive[p].inject(drive[p].probe(bank_address(p, bank) + 64'h40, 4, 1));
        else fail($sformatf("no bank of another port to read from port %0d", p));
      end
    endtask

    // Two paused drives share the whole pool, taking units in turn. The drive that takes the first unit (even banks) may hold 16,
    // the other 7 (odd banks 1 to 13). The second drive then retires its units and is disabled, and the first takes five more
    // units into the odd banks, so that it holds slots 0 to 13 with bank 7 in slot 12. Its slot 4 write fails with no retry
    // left and is discarded.
    task whole_pool(int one, int other);
      realtime deadline;
      bit [31:0] value;
      longint first;
      int wide;
      int narrow;
      for (int p = 0; p < NUM_PORTS; p++) if (p != one && p != other) disable_port(p);
      set_limit(one, 16);
      set_limit(other, 16);
      drive[one].pause_from = $realtime;
      drive[one].pause_until = NEVER;
      drive[other].pause_from = $realtime;
      drive[other].pause_until = NEVER;
      first = pool.units.size();
      ingest.target_units = first + num_banks;
      wait_accepted(first + 1, 2000.0);
      settle(100.0);
      ring.read(TOP_NODE, TOP_OWNER, value);
      if (value[3] != 1'b1 || (value[2:0] != 3'(one) && value[2:0] != 3'(other)))
        fail($sformatf("whole pool: owner word 0 reads %08h after the first unit", value));
      wide = int'(value[2:0]);
      narrow = wide == one ? other : one;
      set_limit(narrow, 7);
      cfg[wide].retry_limit = 0;
      ring.write(wide, REG_RETRY_LIMIT, 32'd0);
      queue[wide].retry_limit = 0;
      drive[wide].fail_times[drive[wide].new_units + 4] = 1;
      wait_accepted(first + num_banks, 8000.0);
      settle(200.0);

      drive[narrow].pause_until = $realtime;
      deadline = $realtime + 15000.0;
      while (!(drive[narrow].idle() && queue[narrow].slots_busy() == 0) && $realtime < deadline) #100.0;
      if (!drive[narrow].idle() || queue[narrow].slots_busy() != 0)
        fail($sformatf("whole pool: port %0d is still busy with %0d slots held", narrow, queue[narrow].slots_busy()));
      settle(300.0);
      disable_port(narrow);
      ingest.target_units = first + num_banks + 5;
      wait_accepted(first + num_banks + 5, 4000.0);
      settle(200.0);

      drive[wide].pause_until = $realtime;
      wait_settled(30000.0, 1);
      if (queue[wide].bank[12] != 7) fail($sformatf("whole pool: port %0d holds bank %0d in slot 12, the run needs bank 7", wide, queue[wide].bank[12]));
      ring.expect_value(wide, REG_FAILED, 32'(queue[wide].failed_mask()), "failed with the whole pool held");
      if (queue[wide].failed_mask() != 16'h0010)
        fail($sformatf("model: port %0d failed slots %04h, the run needs slot 4", wide, queue[wide].failed_mask()));
      begin
        realtime issued;
        issued = $realtime;
        ring.write(wide, REG_DISCARD, 32'h100 | 32'd4);
        queue[wide].discard(4, issued, ring.last_done);
      end
      wait_settled(10000.0);
    endtask

    task test_errors();
      bit [31:0] value;
      rx_tlp_t tlp;
      dword_q payload;
      int foreign;
      int own;
      int idle_discard;
      int held_ports [3] = '{3, 4, 7};
      for (int p = 0; p < NUM_PORTS; p++) begin
        plan_port(p, 0);
      end
      cfg[4].nsid = 32'd0;
      cfg[4].retry_limit = 1;
      drive[4].accept_nsid_zero = 1;
      drive[0].status_for[1] = 15'h4000;
      drive[1].stale_before[1] = 1;
      drive[1].wrong_phase_before[2] = 1;
      drive[1].not_head_before[2] = 1;
      drive[2].fail_times[1] = 1;
      drive[3].fail_times[1] = 3;
      for (int p = 0; p < NUM_PORTS; p++) if (p != 1 && p != 4) drive[p].stale_before[1] = 1;
      bring_up(8'hFF);
      ingest.target_units = 24;
      ingest.valid_pct = 100;
      wait_accepted(4, 8000.0);

      // requests that get unsupported request: a bank of another port, a missing bank, a read across banks, other windows
      foreign = -1;
      own = -1;
      while (foreign < 0 || own < 0) begin
        #20.0;
        foreach (drive[0].commands[i])
          if (!drive[0].commands[i].completing && $realtime - drive[0].commands[i].t_doorbell < 600.0) foreign = drive[0].commands[i].bank;
        foreach (drive[5].commands[i])
          if (!drive[5].commands[i].completing && $realtime - drive[5].commands[i].t_doorbell < 600.0) own = drive[5].commands[i].bank;
      end
      drive[5].inject(drive[5].probe(bank_address(5, foreign) + 64'h100, 16, 1));
      drive[5].inject(drive[5].probe(bank_address(5, own) + 64'h1FF0, 8, 1));
      drive[5].inject(drive[5].probe(bank_address(5, 20), 8, 1));
      drive[5].inject(drive[5].probe(cfg[5].cq_base, 4, 1));
      drive[5].inject(drive[5].probe(cfg[5].sq_base + 64'h7F0, 8, 1));
      drive[5].inject(drive[5].probe(64'h0000_0000_0333_0000, 1, 1));
      drive[5].inject(drive[5].probe(cfg[5].sq_base, 16, 1, 1));
      tlp = drive[5].probe(64'h0, 1, 1);
      tlp.dws[0] = header_dw0(FMT_3DW, TYPE_CONFIG0, 1, 0);
      tlp.dws[2] = 32'h0100_0000;
      drive[5].inject(tlp);
      payload.delete();
      for (int i = 0; i < 8; i++) payload.push_back(32'hC0DE_0000 + 32'(i));
      tlp = drive[5].plain(memory_write(64'h0000_0000_0444_0000, payload, cfg[5].requester_id, 8'd0), TLP_JUNK);
      tlp.unsupported = 1;
      drive[5].inject(tlp);
      tlp = drive[5].plain(dword_q'{header_dw0(FMT_4DW, TYPE_MESSAGE, 0, 0), {cfg[5].requester_id, 8'd0, 8'h7F}, 32'd0, 32'd0}, TLP_JUNK);
      tlp.unsupported = 1;
      drive[5].inject(tlp);
      tlp = drive[5].plain(completion(1, cfg[5].requester_id, STATUS_SUCCESS, 4, cfg[5].completer_id, 8'd9, 7'd0, dword_q'{32'h1}),
                           TLP_JUNK);
      tlp.unsupported = 1;
      drive[5].inject(tlp);
      payload.delete();
      for (int i = 0; i < 4; i++) payload.push_back(32'd0);
      tlp = drive[5].plain(memory_write(cfg[5].cq_base, payload, cfg[5].requester_id, 8'd0, 1), TLP_JUNK);
      tlp.unsupported = 1;
      drive[5].inject(tlp);
      tlp = drive[5].plain(memory_write(cfg[5].cq_base + 64'h10, dword_q'{32'd0, 32'd0}, cfg[5].requester_id, 8'd0), TLP_JUNK);
      tlp.unsupported = 1;
      drive[5].inject(tlp);

      // parity errors: a one-beat request, and the first beat of a two-beat write (the whole TLP is dropped)
      tlp = drive[6].probe(64'h0000_0000_0333_0000, 1, 0);
      tlp.corrupt_beat = 0;
      tlp.parity = 1;
      drive[6].inject(tlp);
      payload.delete();
      for (int i = 0; i < 4; i++) payload.push_back(32'hFACE_0000 + 32'(i));
      tlp = drive[6].plain(memory_write(64'h0000_0000_0444_0000, payload, cfg[6].requester_id, 8'd0), TLP_JUNK);
      tlp.corrupt_beat = 0;
      tlp.corrupt_kind = 1;
      tlp.parity = 1;
      drive[6].inject(tlp);
      drive[6].inject(drive[6].probe(64'h0000_0000_0333_0000, 1, 1));

      foreign_probes();
      for (int p = 0; p < NUM_PORTS; p++) other_requests(p);

      // A discard of a slot that has not failed changes nothing, also once that slot fails later. The command fails on every
      // attempt, so the slot is held as failed after its last retry and must wait for a second discard.
      settle(300.0);
      idle_discard = -1;
      foreach (drive[7].commands[i]) begin
        if (idle_discard < 0 && !drive[7].commands[i].completing) begin
          idle_discard = int'(drive[7].commands[i].cid[3:0]);
          drive[7].fail_times[drive[7].ordinal_of[drive[7].commands[i].seq]] = cfg[7].retry_limit + 1;
        end
      end
      if (idle_discard < 0) fail("no command of port 7 waits for its completion entry");
      else ring.write(7, REG_DISCARD, 32'h100 | 32'(idle_discard));

      wait_accepted(24, 30000.0);
      wait_settled(30000.0, 1);

      // failed slots stay until software discards them
      if (idle_discard >= 0 && queue[7].failed_mask() != 16'(1 << idle_discard))
        fail($sformatf("model: port 7 failed slots %04h, the run needs slot %0d", queue[7].failed_mask(), idle_discard));
      foreach (held_ports[i]) begin
        int p;
        p = held_ports[i];
        ring.expect_value(p, REG_FAILED, 32'(queue[p].failed_mask()), "failed before discard");
        ring.read(p, REG_STATUS, value);
        if (!value[3] || !value[1]) fail($sformatf("port %0d status %08h lacks error or failed slot", p, value));
        ring.write(p, REG_DISCARD, 32'h0000_0003);
        for (int s = 0; s < QUEUE_DEPTH; s++) begin
          if (queue[p].failed[s]) begin
            realtime issued;
            issued = $realtime;
            ring.write(p, REG_DISCARD, 32'h100 | 32'(s));
            queue[p].discard(s, issued, ring.last_done);
          end
        end
      end
      if (queue[3].count_errors != 3) fail($sformatf("model: port 3 had %0d error completions, the run needs 3", queue[3].count_errors));
      if (queue[2].count_errors != 1) fail($sformatf("model: port 2 had %0d error completions, the run needs 1", queue[2].count_errors));
      wait_settled(20000.0);

      // a restart with no command outstanding resubmits nothing
      for (int p = 0; p < NUM_PORTS; p++) begin
        drive[p].delete_queues();
        disable_port(p);
        drive[p].create_queues();
        enable_port(p);
      end
      settle(400.0);
      wait_settled(5000.0);

      // Entries that match no command still move the head, so 33 of them wrap every CQ and invert the expected phase. They are
      // written in two batches, because a drive never holds more entries than the CQ has room for. Every fourth carries an error
      // status, which an unmatched entry must not count.
      for (int batch = 0; batch < 2; batch++) begin
        for (int p = 0; p < NUM_PORTS; p++)
          for (int i = 0; i < (batch == 0 ? 16 : QUEUE_ENTRIES + 1 - 16); i++) begin
            drive[p].inject(drive[p].completion_entry(drive[p].cq_tail, drive[p].cq_phase, 16'hFFF0 | 16'(i % 16),
                                                      i % 4 == 3 ? 15'h0004 : 15'd0, -1, 0));
            drive[p].advance_cq();
          end
        wait_settled(5000.0);
      end

      // an entry at the head with the phase of the previous pass is ignored
      for (int p = 0; p < NUM_PORTS; p++)
        drive[p].inject(drive[p].completion_entry(drive[p].cq_tail, !drive[p].cq_phase, 16'hFFF0, 15'd0, -1, 0));
      wait_settled(5000.0);
      ring.expect_value(0, REG_CQ_HEAD, {23'd0, queue[0].phase, 3'd0, 5'(queue[0].cq_head)}, "cq_head after the CQ wrapped");

      // unsupported requests while the controller holds the tx stream fill the return buffer, and each is answered in order once
      // the controller lets go
      link[7].tx_stop = 1;
      for (int i = 0; i < 20; i++) drive[7].inject(drive[7].probe(64'h0000_0000_0333_0000 + 64'(64 * i), 1, 1));
      fork
        wait (drive[7].injected.size() == 0);
        #400.0;
      join_any
      disable fork;
      settle(100.0);
      link[7].tx_stop = 0;
      wait_settled(5000.0);

      // Completion entries behind reads that wait for the tx stream reach the decoder back to back once the controller lets go,
      // and every one at the head must still advance it.
      for (int p = 0; p < NUM_PORTS; p++) begin
        link[p].tx_stop = 1;
        for (int i = 0; i < 20; i++) drive[p].inject(drive[p].probe(64'h0000_0000_0333_0000 + 64'(64 * i), 1, 1));
        for (int i = 0; i < 6; i++) begin
          drive[p].inject(drive[p].completion_entry(drive[p].cq_tail, drive[p].cq_phase, 16'hFFE0 | 16'(i), 15'd0, -1, 0));
          drive[p].advance_cq();
        end
      end
      settle(400.0);
      for (int p = 0; p < NUM_PORTS; p++) link[p].tx_stop = 0;
      wait_settled(5000.0);
      for (int p = 0; p < NUM_PORTS; p++)
        ring.expect_value(p, REG_CQ_HEAD, {23'd0, queue[p].phase, 3'd0, 5'(queue[p].cq_head)}, "cq_head after entries behind reads");

      // a unit that finds every slot of its drive free takes slot 0
      ingest.target_units = 25;
      wait_accepted(25, 4000.0);
      fork
        wait (pool.units.size() > 24 && pool.units[24].revealed && drive[pool.units[24].drive].commands.size() > 0);
        #3000.0;
      join_any
      disable fork;
      if (pool.units.size() <= 24 || !pool.units[24].revealed) fail("unit 24 reached no drive");
      else if (drive[pool.units[24].drive].commands.size() == 0) fail($sformatf("drive %0d fetched no command for unit 24", pool.units[24].drive));
      else if (drive[pool.units[24].drive].commands[0].cid[3:0] != 4'd0)
        fail($sformatf("unit 24 at idle drive %0d has CID %04h, not slot 0", pool.units[24].drive, drive[pool.units[24].drive].commands[0].cid));
      wait_settled(5000.0);

      // with every unit retired no port holds a bank, so a read of any bank of the data window is unsupported
      for (int p = 0; p < NUM_PORTS; p++)
        for (int b = 0; b < 32; b++) drive[p].inject(drive[p].probe(bank_address(p, b) + 64'(8 * b), 2, 1));
      wait_settled(5000.0);
      whole_pool(5, 6);
      final_checks(8'hFF, 0);
      report_traffic();
    endtask

    task run();
      start_bench();
      case (test)
        "workload": test_workload();
        "stalls": test_stalls();
        "pause": test_pause();
        "reset_core": test_reset_core();
        "reset_rx": test_reset_rx();
        "reset_all": test_reset_all();
        "ring": begin
          test_ring();
          test_reset_ring();
        end
        "completions": test_completions();
        "counters": test_counters();
        "errors": test_errors();
        default: fail($sformatf("unknown test %s", test));
      endcase
      finish_bench();
    endtask
  endclass

endpackage
