module nhc_write_fanout
  import nhc_pkg::*;
#(
  parameter int BANKS = NUM_BANKS
) (
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  beat_take,
  input  logic [BANK_WIDTH-1:0] beat_bank,
  input  logic [ROW_WIDTH-1:0]  beat_row,
  input  logic [BEAT_WIDTH-1:0] beat_data,

  output logic [BANKS-1:0]      bank_write,
  output logic [ROW_WIDTH-1:0]  bank_row,
  output logic [BEAT_WIDTH-1:0] west_data,
  output logic [BEAT_WIDTH-1:0] east_data
);

  logic [BANKS-1:0]      west_banks;
  logic [BANKS-1:0]      write_select;
  logic [BANKS-1:0]      bank_write_q;
  logic [ROW_WIDTH-1:0]  row_q;
  logic [BEAT_WIDTH-1:0] data_q;
  logic                  west_load;
  logic                  east_load;
  logic                  west_clk;
  logic                  east_clk;
  logic [BEAT_WIDTH-1:0] west_data_q;
  logic [BEAT_WIDTH-1:0] east_data_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_half
    assign west_banks[bank] = bank_column(bank, BANKS) < NUM_PORTS / 2;
  end

  // ingest register. The bank enables leave a cycle ahead of the data,
  // because the bank slice registers them with the SRAM address.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_select[bank] = beat_take && (beat_bank == BANK_WIDTH'(bank));
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bank_write_q <= '0;
    end else begin
      bank_write_q <= write_select;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_take) begin
      row_q <= beat_row;
      data_q <= beat_data;
    end
  end

  // launch registers at the centre, one for each half of the bank row
  assign west_load = |(bank_write_q & west_banks);
  assign east_load = |(bank_write_q & ~west_banks);

  nhc_clock_gate u_west_gate (
    .clk         (core_clk),
    .enable      (west_load),
    .scan_enable (scan_en),
    .gated_clk   (west_clk)
  );

  nhc_clock_gate u_east_gate (
    .clk         (core_clk),
    .enable      (east_load),
    .scan_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data_q <= data_q;
  end

  always_ff @(posedge east_clk) begin
    east_data_q <= data_q;
  end

  assign bank_write = bank_write_q;
  assign bank_row = row_q;
  assign west_data = west_data_q;
  assign east_data = east_data_q;

endmodule
