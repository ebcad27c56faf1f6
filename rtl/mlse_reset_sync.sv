module mlse_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic stage3_qn;
  logic stage4_qn;

  // QN alternates in polarity from stage to stage: stages 1 and 3 carry
  // the reset active high, stages 2 and 4 active low
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (stage2_qn)
  );

  // two plain stages so that assertion is synchronous as well
  DFFHQNx1_ASAP7_75t_L u_stage3 (
    .CLK (clk),
    .D   (stage2_qn),
    .QN  (stage3_qn)
  );

  DFFHQNx1_ASAP7_75t_L u_stage4 (
    .CLK (clk),
    .D   (stage3_qn),
    .QN  (stage4_qn)
  );

  assign rst_n = stage4_qn | test_mode;

endmodule
