module dmu_reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic rst_stage_n
);

  // Set while rst_n is low, so QN is low at once whatever the cell held, and after release it
  // takes D = 0, so QN rises at the next clock.
  DFFASRHQNx1_ASAP7_75t_R stage (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_stage_n)
  );

endmodule
