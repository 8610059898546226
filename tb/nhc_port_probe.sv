module nhc_port_probe (
  input logic        core_clk,
  input logic [2:0]  port_id,
  input logic        unit_valid,
  input logic [4:0]  unit_bank,
  input logic [47:0] unit_lba,
  input logic [47:0] unit_seq,
  input logic        unit_enable,
  input logic        bank_free_valid,
  input logic [4:0]  bank_free_bank
);
  import nhc_bench_pkg::*;

  always @(negedge core_clk) begin
    port_pins_bound[port_id] = 1'b1;
    port_pins[port_id] = '{unit_valid: unit_valid, unit_bank: unit_bank, unit_lba: unit_lba, unit_seq: unit_seq,
                           unit_enable: unit_enable, free_valid: bank_free_valid, free_bank: bank_free_bank};
  end

endmodule
