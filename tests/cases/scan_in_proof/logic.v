// Test input of scan_in_proof.tcl, written for it: scan_in passes a NAND2 on its way to the SI pin, so
// a logic value other than the scan input can reach it. The proof must fail.
module proof_case (clk, d, scan_en, scan_in, q);
  input clk;
  input d;
  input scan_en;
  input [0:0] scan_in;
  output q;
  wire n1, n2, n3, se;
  BUFx4_ASAP7_75t_R in_buf (.A(scan_in[0]), .Y(n1));
  INVx2_ASAP7_75t_R in_inv0 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_R in_nand (.A(n2), .B(d), .Y(n3));
  BUFx4_ASAP7_75t_R se_buf (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .SE(se), .SI(n3), .QN(q));
endmodule
