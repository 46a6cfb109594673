// Reset synchronizer: asserts with the pin, releases on the clock.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage2_qn;

  // Stage 1 is set by the reset, so its QN is low in reset and rises one edge after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (1'b0),
    .SETN  (rst_n_in),
    .RESETN(1'b1),
    .QN    (stage1_qn)
  );

  // Stage 2 is cleared by the reset, so its QN is high in reset and falls one edge after stage 1 rises
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK   (clk),
    .D     (stage1_qn),
    .SETN  (1'b1),
    .RESETN(rst_n_in),
    .QN    (stage2_qn)
  );

  assign rst_n_out = ~stage2_qn;

endmodule
