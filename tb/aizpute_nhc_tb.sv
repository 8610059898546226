`timescale 1ns/1ps

module aizpute_nhc_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import nhc_ref_model::*;
  import nhc_bench_pkg::*;

  logic         core_clk;
  wire          core_rst_n;
  logic         ring_clk;
  wire          ring_rst_n;
  logic         rx_fclk [NUM_PORTS];
  wire          rx_rst_n [NUM_PORTS];
  logic [143:0] rx_data [NUM_PORTS];
  wire          tx_fclk [NUM_PORTS];
  wire  [143:0] tx_data [NUM_PORTS];
  logic [255:0] ingest_data;
  logic         ingest_valid;
  wire          ingest_ready;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_done;
  logic         ring_in_error;
  logic [3:0]   ring_in_node;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_done;
  wire          ring_out_error;
  wire  [3:0]   ring_out_node;
  wire  [7:0]   ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire          scan_en;
  wire          test_mode;
  wire  [33:0]  scan_in;
  wire  [33:0]  scan_out;

  aizpute_nhc dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ingest_data      (ingest_data),
    .ingest_valid     (ingest_valid),
    .ingest_ready     (ingest_ready),
    .p0_rx_fclk        (rx_fclk[0]),
    .p0_rx_rst_n       (rx_rst_n[0]),
    .p0_rx_data        (rx_data[0]),
    .p0_tx_fclk        (tx_fclk[0]),
    .p0_tx_data        (tx_data[0]),
    .p1_rx_fclk        (rx_fclk[1]),
    .p1_rx_rst_n       (rx_rst_n[1]),
    .p1_rx_data        (rx_data[1]),
    .p1_tx_fclk        (tx_fclk[1]),
    .p1_tx_data        (tx_data[1]),
    .p2_rx_fclk        (rx_fclk[2]),
    .p2_rx_rst_n       (rx_rst_n[2]),
    .p2_rx_data        (rx_data[2]),
    .p2_tx_fclk        (tx_fclk[2]),
    .p2_tx_data        (tx_data[2]),
    .p3_rx_fclk        (rx_fclk[3]),
    .p3_rx_rst_n       (rx_rst_n[3]),
    .p3_rx_data        (rx_data[3]),
    .p3_tx_fclk        (tx_fclk[3]),
    .p3_tx_data        (tx_data[3]),
    .p4_rx_fclk        (rx_fclk[4]),
    .p4_rx_rst_n       (rx_rst_n[4]),
    .p4_rx_data        (rx_data[4]),
    .p4_tx_fclk        (tx_fclk[4]),
    .p4_tx_data        (tx_data[4]),
    .p5_rx_fclk        (rx_fclk[5]),
    .p5_rx_rst_n       (rx_rst_n[5]),
    .p5_rx_data        (rx_data[5]),
    .p5_tx_fclk        (tx_fclk[5]),
    .p5_tx_data        (tx_data[5]),
    .p6_rx_fclk        (rx_fclk[6]),
    .p6_rx_rst_n       (rx_rst_n[6]),
    .p6_rx_data        (rx_data[6]),
    .p6_tx_fclk        (tx_fclk[6]),
    .p6_tx_data        (tx_data[6]),
    .p7_rx_fclk        (rx_fclk[7]),
    .p7_rx_rst_n       (rx_rst_n[7]),
    .p7_rx_data        (rx_data[7]),
    .p7_tx_fclk        (tx_fclk[7]),
    .p7_tx_data        (tx_data[7]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_done     (ring_in_done),
    .ring_in_error    (ring_in_error),
    .ring_in_node     (ring_in_node),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_done    (ring_out_done),
    .ring_out_error   (ring_out_error),
    .ring_out_node    (ring_out_node),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  nhc_ingest_source u_source (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ingest_ready (ingest_ready),
    .ingest_valid (ingest_valid),
    .ingest_data  (ingest_data)
  );

  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_port
    nhc_root_port u_controller (
      .index      (n),
      .rx_fclk    (rx_fclk[n]),
      .rx_rst_n   (rx_rst_n[n]),
      .core_rst_n (core_rst_n),
      .rx_data    (rx_data[n]),
      .tx_fclk    (tx_fclk[n]),
      .tx_data    (tx_data[n])
    );
  end

  nhc_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_error  (ring_in_error),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_error (ring_out_error),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

`ifdef NHC_ALLOCATION_CHECK
  // allocation timing at the partitions' pins and at node 8's registers
  nhc_allocation_checker u_allocation (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n)
  );

  bind nhc_port nhc_port_probe u_allocation_probe (
    .core_clk        (core_clk),
    .port_id         (port_id),
    .unit_valid      (unit_valid),
    .unit_bank       (unit_bank),
    .unit_lba        (unit_lba),
    .unit_seq        (unit_seq),
    .unit_enable     (unit_enable),
    .bank_free_valid (bank_free_valid),
    .bank_free_bank  (bank_free_bank)
  );

  bind nhc_top_registers nhc_register_probe #(.BANKS(BANKS)) u_allocation_probe (
    .core_clk        (core_clk),
    .lba_write       (lba_write),
    .lba_write_drive (lba_write_drive),
    .lba_write_high  (lba_write_high),
    .lba_write_data  (lba_write_data),
    .unit_blocks     (unit_blocks),
    .drive_limit     (drive_limit),
    .drive_units     (drive_units),
    .owner_valid     (owner_valid),
    .owner_port      (owner_port)
  );
`endif

  // clocks

  function automatic int seed_value();
    int value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return value;
  endfunction

  function automatic real core_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 1.0;
    return value;
  endfunction

  // each port's rx_fclk phase is drawn from a quarter-ns grid that never meets a core_clk rising edge, which keeps the simulator's time points few
  function automatic real phase_of(int port);
    real phases [5] = '{0.5, 0.75, 1.0, 1.5, 1.75};
    return phases[mix64(64'(seed_value()) * 64'd131 + 64'(port)) % 64'd5];
  endfunction

  initial begin
    real half;
    half = core_period() / 2.0;
    core_clk = 1'b0;
    #(half / 2.0);
    forever #(half) core_clk = ~core_clk;
  end

  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_rx_clock
    initial begin
      rx_fclk[n] = 1'b0;
      #(phase_of(n));
      forever #1.0 rx_fclk[n] = ~rx_fclk[n];
    end
  end

  function automatic real ring_phase_of();
    return 0.6 + real'(mix64(64'(seed_value()) + 64'd77) % 64'd380) / 1000.0;
  endfunction

  initial begin
    ring_clk = 1'b0;
    #(ring_phase_of());
    forever #5.0 ring_clk = ~ring_clk;
  end

  // tx_fclk phase after each core reset
  // The divider is loaded a fixed number of core_clk edges after the release, so every port's tx_fclk must rise on core_clk edges
  // of the same parity, counted from the first edge that sees the release, after every core reset of the run.
  realtime release_edge;
  bit release_pending;
  bit [NUM_PORTS-1:0] phase_due;
  int tx_parity;

  initial begin
    release_pending = 0;
    phase_due = '0;
    tx_parity = -1;
  end

  always @(posedge core_rst_n) release_pending = 1;

  always @(negedge core_rst_n) begin
    release_pending = 0;
    phase_due = '0;
  end

  always @(posedge core_clk) begin
    if (release_pending && core_rst_n) begin
      release_edge = $realtime;
      release_pending = 0;
      phase_due = '1;
    end
  end

  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_tx_phase
    always @(posedge tx_fclk[n]) begin
      int parity;
      if (phase_due[n] && core_rst_n && $realtime > release_edge + 20.0) begin
        phase_due[n] = 1'b0;
        parity = int'(($realtime - release_edge) / core_period_ns + 0.5) % 2;
        if (tx_parity < 0) tx_parity = parity;
        else if (parity != tx_parity)
          fail($sformatf("port %0d: tx_fclk rises on core_clk edges of parity %0d after the core reset released at %0.3f ns, %0d before",
                         n, parity, release_edge, tx_parity));
      end
    end
  end

  // pins driven by the sequence

  // the resets go through a whole vector, because Verilator does not update a generate loop's select of a package variable
  wire [NUM_PORTS-1:0] rx_resets;

  assign core_rst_n = pin_core_rst_n;
  assign ring_rst_n = pin_ring_rst_n;
  assign rx_resets = pin_rx_rst_n;
  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_rx_reset
    assign rx_rst_n[n] = rx_resets[n];
  end
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  // watchdog

  initial begin
    real limit;
    if (!$value$plusargs("watchdog_ns=%f", limit)) limit = 250000.0;
    #(limit);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", limit));
    finish_bench();
  end

  initial begin
    string test;
    int seed;
    nhc_test_pkg::bench_run run;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    // passed through a variable: Verilator hands a function's result to a constructor as 0
    seed = seed_value();
    core_period_ns = core_period();
    for (int n = 0; n < NUM_PORTS; n++) rx_phase[n] = phase_of(n);
    ring_phase = ring_phase_of();
    run = new(test, seed);
    run.run();
  end

endmodule
