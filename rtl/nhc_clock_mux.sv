module nhc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // Kit cells with fixed names, so that the constraints find the clock
  // mux output as u_mux/Y. The kit has no two-input mux cell.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_func)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_func),
    .B2 (select_func),
    .Y  (clk_out)
  );

endmodule
