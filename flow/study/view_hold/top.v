module top (clk, din, din2, dout, dout2);
  input clk;
  input din;
  input din2;
  output dout;
  output dout2;

  wire tck0, ck_a, ck_b1, ck_b;
  wire a_dout, a_dout2, link;

  // top clock, the capture block one buffer later
  BUFx4_ASAP7_75t_R tck_root (.A(clk), .Y(tck0));
  BUFx2_ASAP7_75t_R tck_a (.A(tck0), .Y(ck_a));
  BUFx2_ASAP7_75t_R tck_b1 (.A(tck0), .Y(ck_b1));
  BUFx2_ASAP7_75t_R tck_b2 (.A(ck_b1), .Y(ck_b));

  block u_a (.clk(ck_a), .din(din), .din2(din2), .dout(a_dout), .dout2(a_dout2));
  BUFx2_ASAP7_75t_R top_wire (.A(a_dout), .Y(link));
  block u_b (.clk(ck_b), .din(link), .din2(a_dout2), .dout(dout), .dout2(dout2));
endmodule
