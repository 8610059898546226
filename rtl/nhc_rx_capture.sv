module nhc_rx_capture
  import nhc_pkg::*;
(
  input  logic                 rx_fclk,
  input  logic                 reset,
  input  logic [BUS_WIDTH-1:0] rx_data,

  input  logic                 tx_clk,
  output logic                 tx_ready,

  input  logic                 fifo_full,
  output logic                 fifo_write,
  output rx_entry_t            fifo_entry
);

  logic [BUS_WIDTH-1:0] pins;
  logic [3:0]           dword_error;
  logic                 side_error;
  logic                 parity_error;
  logic                 wanted;
  logic                 lost;

  // pin register, loaded in every cycle
  always_ff @(posedge rx_fclk) begin
    pins <= rx_data;
  end

  // even parity on every beat, idle beats included
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      dword_error[i] = ^{pins[DW_PARITY_LOW + i], pins[32 * i +: 32]};
    end
  end

  assign side_error = ^pins[SIDE_PARITY:SIDE_VALID];
  assign parity_error = side_error || (|dword_error);

  // A beat with a parity error is written even when idle, so that the
  // decoder counts it and drops the TLP around it.
  assign wanted = (pins[SIDE_VALID] || parity_error) && !reset;
  assign fifo_write = wanted && !fifo_full;

  // a beat that finds the fifo full is lost, and the next beat written is marked
  always_ff @(posedge rx_fclk) begin
    if (reset) begin
      lost <= 1'b0;
    end else if (wanted) begin
      lost <= fifo_full;
    end
  end

  assign fifo_entry.broken = lost;
  assign fifo_entry.parity_error = parity_error;
  assign fifo_entry.dwords = pins[SIDE_DWORDS_LOW +: 2];
  assign fifo_entry.last = pins[SIDE_END];
  assign fifo_entry.first = pins[SIDE_START];
  assign fifo_entry.data = pins[BUS_DATA_WIDTH-1:0];

  // transmit ready, taken from the pin register in every cycle
  nhc_sync #(
    .WIDTH (1)
  ) u_tx_ready_sync (
    .clk (tx_clk),
    .d   (pins[SIDE_READY]),
    .q   (tx_ready)
  );

endmodule
