module nhc_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // both assertion and release are sampled on clk
  always_ff @(posedge clk) begin
    stage1 <= raw_reset_n;
    stage2 <= stage1;
  end

  assign reset = !stage2 && !test_mode;

endmodule
