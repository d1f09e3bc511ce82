// Test input of scan_in_proof.tcl, written for it: scan_in reaches an SI pin through a buffer and an
// inverter pair, and SE is scan_en through a buffer. The proof must pass.
module proof_case (clk, d, scan_en, scan_in, q);
  input clk;
  input d;
  input scan_en;
  input [0:0] scan_in;
  output q;
  wire n1, n2, n3, se;
  BUFx4_ASAP7_75t_R in_buf (.A(scan_in[0]), .Y(n1));
  INVx2_ASAP7_75t_R in_inv0 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_R in_inv1 (.A(n2), .Y(n3));
  BUFx4_ASAP7_75t_R se_buf (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .SE(se), .SI(n3), .QN(q));
endmodule
