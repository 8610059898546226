module nhc_async_fifo #(
  parameter int WIDTH = 134,
  parameter int DEPTH = 16,
  parameter int READY_MIN_FREE = 12
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             ready_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             tx_clk,
  output logic             tx_ready,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int READY_MAX_USED = DEPTH - READY_MIN_FREE;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] read_binary_synced;
  logic [POINTER_WIDTH-1:0] used_next;
  logic                     write_accept;
  logic                     read_accept;
  logic                     read_side_reset;
  logic                     read_side_reset_synced;
  logic                     ready;
  logic [DEPTH-1:0]         entry_clock;
  logic [WIDTH-1:0]         entries [DEPTH];

  // write side
  assign write_full = write_gray == {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_synced[POINTER_WIDTH-3:0]};
  assign write_accept = write_enable && !write_full;
  assign write_binary_next = write_binary + POINTER_WIDTH'(write_accept);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    nhc_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_accept && write_binary[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i)),
      .scan_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= write_data;
    end

    assign entries[i] = stored;
  end

  // receive ready, from the write side's view of the fill level
  assign read_binary_synced = from_gray(read_gray_synced);
  assign used_next = write_binary_next - read_binary_synced;

  always_ff @(posedge write_clk) begin
    if (ready_reset || read_side_reset_synced) begin
      ready <= 1'b0;
    end else begin
      ready <= used_next <= POINTER_WIDTH'(READY_MAX_USED);
    end
  end

  nhc_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk (tx_clk),
    .d   (ready),
    .q   (tx_ready)
  );

  // pointers across
  nhc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  nhc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // read side reset state, so that ready stays low until both sides are out
  always_ff @(posedge read_clk) begin
    read_side_reset <= read_reset;
  end

  nhc_sync #(
    .WIDTH (1)
  ) u_read_reset_sync (
    .clk (write_clk),
    .d   (read_side_reset),
    .q   (read_side_reset_synced)
  );

  // read side
  assign read_valid = read_gray != write_gray_synced;
  assign read_accept = read_enable && read_valid;
  assign read_binary_next = read_binary + POINTER_WIDTH'(read_accept);
  assign read_data = entries[read_binary[INDEX_WIDTH-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
    end
  end

endmodule
