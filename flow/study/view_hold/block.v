module block (clk, din, din2, dout, dout2);
  input clk;
  input din;
  input din2;
  output dout;
  output dout2;

  wire ck0, ck_short, ck_long1, ck_long2, ck_long;
  wire din_buf, in_qn, in2_qn, out_qn, p_qn, q_qn;

  // clock tree, short branch one buffer, long branch three
  BUFx4_ASAP7_75t_R ck_root (.A(clk), .Y(ck0));
  BUFx2_ASAP7_75t_R ck_s1 (.A(ck0), .Y(ck_short));
  BUFx2_ASAP7_75t_R ck_l1 (.A(ck0), .Y(ck_long1));
  BUFx2_ASAP7_75t_R ck_l2 (.A(ck_long1), .Y(ck_long2));
  BUFx2_ASAP7_75t_R ck_l3 (.A(ck_long2), .Y(ck_long));

  // input to a register on the long branch through one buffer
  BUFx2_ASAP7_75t_R in_buf (.A(din), .Y(din_buf));
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(ck_long), .D(din_buf), .QN(in_qn));
  DFFHQNx1_ASAP7_75t_R r_in2 (.CLK(ck_long), .D(din2), .QN(in2_qn));

  // output from a register on the short branch
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(ck_short), .D(in_qn), .QN(out_qn));
  BUFx2_ASAP7_75t_R out_buf (.A(out_qn), .Y(dout));

  // second output from two registers on unequal branches
  DFFHQNx1_ASAP7_75t_R r_p (.CLK(ck_short), .D(in2_qn), .QN(p_qn));
  DFFHQNx1_ASAP7_75t_R r_q (.CLK(ck_long), .D(in2_qn), .QN(q_qn));
  OR2x2_ASAP7_75t_R out_or (.A(p_qn), .B(q_qn), .Y(dout2));
endmodule
