module nhc_tx_clock (
  input  logic core_clk,
  input  logic core_reset,
  input  logic test_mode,
  input  logic scan_en,
  output logic tx_clk,
  output logic tx_fclk,
  output logic tx_phase
);

  logic reset_seen;
  logic align;
  logic divider;
  logic phase;

  // The divider is never reset and keeps running through a reset. It is
  // loaded with 0 once, in the first cycle after a core reset ends, so that
  // the phase copy below matches it and both leave the unknown state in a
  // four-state simulation. At most one low phase of tx_clk is stretched.
  always_ff @(posedge core_clk) begin
    reset_seen <= core_reset;
  end

  assign align = reset_seen && !core_reset;

  always_ff @(posedge core_clk) begin
    if (align) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // core-side copy, 1 in the core cycle after each tx_clk rising edge
  always_ff @(posedge core_clk) begin
    if (align) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign tx_phase = phase;

  // tx flops shift on core_clk in test mode
  nhc_clock_mux u_bypass (
    .clk_func    (divider),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (tx_clk)
  );

  // forwarding point of tx_fclk, a leaf of the tx_clk tree
  nhc_clock_gate u_forward (
    .clk         (tx_clk),
    .enable      (1'b1),
    .scan_enable (scan_en),
    .gated_clk   (tx_fclk)
  );

endmodule
