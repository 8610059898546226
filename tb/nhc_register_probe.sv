module nhc_register_probe #(
  parameter int BANKS = 16
) (
  input logic        core_clk,
  input logic        lba_write,
  input logic [2:0]  lba_write_drive,
  input logic        lba_write_high,
  input logic [31:0] lba_write_data,
  input logic [15:0] unit_blocks,
  input logic [4:0]  drive_limit [8],
  input logic [4:0]  drive_units [8],
  input logic [BANKS-1:0] owner_valid,
  input logic [2:0]  owner_port [BANKS]
);
  import nhc_ref_model::*;
  import nhc_bench_pkg::*;

  always @(negedge core_clk) begin
    node8_bound = 1'b1;
    node8_lba_write = lba_write;
    node8_lba_drive = lba_write_drive;
    node8_lba_high = lba_write_high;
    node8_lba_data = lba_write_data;
    node8_unit_blocks = unit_blocks;
    for (int d = 0; d < NUM_PORTS; d++) begin
      node8_drive_limit[d] = drive_limit[d];
      node8_drive_units[d] = drive_units[d];
    end
    for (int b = 0; b < WINDOW_BANKS; b++) begin
      node8_owner_valid[b] = b < BANKS ? owner_valid[b] : 1'b0;
      node8_owner_port[b] = b < BANKS ? owner_port[b] : 3'd0;
    end
  end

endmodule
