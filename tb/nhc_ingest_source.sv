module nhc_ingest_source (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ingest_ready,
  output logic         ingest_valid,
  output logic [255:0] ingest_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import nhc_ref_model::*;
  import nhc_bench_pkg::*;

  int beat_epoch;
  int reset_edges;
  int since_release;
  bit ready_seen;

  random_source dice;

  initial begin
    ingest_valid = 1'b0;
    ingest_data = '0;
    beat_epoch = 0;
    reset_edges = 0;
    since_release = 0;
    ready_seen = 0;
    dice = null;
  end

  function automatic void restart_epoch();
    ingest.beats = 0;
    beat_epoch = epoch;
    ingest.stall_after_ready = 0;
    ingest.valid_before_ready = 0;
    ingest.ready_low_cycles = 0;
  endfunction

  always @(posedge core_clk) begin
    realtime now;
    longint number;
    int beat;
    bit offer;
    now = $realtime;
    if (dice == null) dice = new(data_seed ^ 64'h1234_5678);

    if (!core_rst_n) begin
      reset_edges++;
      // two synchronizer stages, then the ready register: it must be 0 from the fourth edge of the reset on
      if (reset_edges >= 4 && ingest_ready === 1'b1)
        fail($sformatf("ingest_ready is 1 at core_clk edge %0d of the core reset", reset_edges));
      since_release = 0;
      ready_seen = 0;
      if (ingest.beats != 0 || beat_epoch != epoch) restart_epoch();
    end
    else begin
      reset_edges = 0;
      since_release++;
      if (!ready_seen) begin
        if (ingest_ready === 1'b1) begin
          if (since_release <= 3) fail($sformatf("ingest_ready rose %0d cycles after the core reset ended", since_release));
          ready_seen = 1;
          ingest.releases_checked++;
        end
        else begin
          if (since_release == 9) fail("ingest_ready is still 0 eight cycles after the core reset ended");
          if (ingest_valid) ingest.valid_before_ready++;
        end
      end
      else begin
        if (ingest_valid && !ingest_ready) ingest.stall_after_ready++;
        if (!ingest_ready) begin
          ingest.ready_low_cycles++;
          if (!ingest.ready_low_allowed && ingest.ready_low_cycles <= 3) fail("ingest_ready fell although banks must be free");
        end
        if (ingest.measuring && ingest_valid) ingest.window_valid++;
      end
      if (ingest_valid && ingest_ready) begin
        number = ingest.beats / UNIT_BEATS;
        beat = int'(ingest.beats % UNIT_BEATS);
        if (beat == 0) pool.unit_started(number, now);
        if (beat == UNIT_BEATS - 1) pool.unit_ended(number, now);
        ingest.beats++;
        ingest.accepted++;
        if (ingest.measuring) begin
          if (ingest.window_accepted == 0) ingest.first_accept = now;
          ingest.window_accepted++;
          ingest.last_accept = now;
        end
      end
    end

    // next offer: valid may rise and fall in any cycle, data follows the beat count
    offer = ingest.valid_pct > 0 && ingest.beats < ingest.target_units * UNIT_BEATS && (ingest.valid_pct >= 100 || dice.chance(ingest.valid_pct));
`ifdef NHC_ALLOCATION_CHECK
    // held back for a node 8 write aimed at a descriptor
    if (ingest.hold_cycles > 0) begin
      offer = 0;
      ingest.hold_cycles--;
    end
`endif
    ingest_valid <= offer;
    if (offer) ingest_data <= unit_beat(data_seed, epoch, ingest.beats / UNIT_BEATS, int'(ingest.beats % UNIT_BEATS));
    else if (ingest.valid_pct > 0 && ingest.valid_pct < 100) ingest_data <= {dice.next(), dice.next(), dice.next(), dice.next(),
                                                                 dice.next(), dice.next(), dice.next(), dice.next()};
  end

endmodule
