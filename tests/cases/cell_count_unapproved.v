module cell_count_unapproved (
  input clk,
  input a,
  input b,
  input c,
  input d,
  output q0,
  output q1
);

  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire q0_n;
  wire q1_n;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n0));
  AOI211xp5_ASAP7_75t_R u_aoi (.A1(a), .A2(b), .B(c), .C(d), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(n2));
  HB1xp67_ASAP7_75t_R u_hold (.A(n2), .Y(n3));
  DFFHQNx2_ASAP7_75t_R u_q0 (.CLK(clk), .D(n0), .QN(q0_n));
  DFFHQNx2_ASAP7_75t_SL u_q1 (.CLK(clk), .D(n3), .QN(q1_n));
  INVx2_ASAP7_75t_L u_inv0 (.A(q0_n), .Y(q0));
  INVx2_ASAP7_75t_L u_inv1 (.A(q1_n), .Y(q1));
  TAPCELL_ASAP7_75t_R u_tap ();

endmodule
