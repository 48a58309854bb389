// Reset synchronizer with asynchronous assertion and two-stage synchronous release.
module gbu_reset_sync (
  input  clk,
  input  reset_n_in,
  input  test_mode,
  output reset
);

  wire first_stage_n;
  wire second_stage_n;

  // The stages are kit flops with asynchronous set and clear, since no scan flop has them. The first
  // is set while reset_n_in is low and then loads 0; its QN rises one edge after release. The second
  // is cleared while reset_n_in is low, so its QN is the active-high reset and falls at the second edge.
  DFFASRHQNx1_ASAP7_75t_L u_first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_stage (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (second_stage_n)
  );

  // test mode bypass
  assign reset = test_mode ? !reset_n_in : second_stage_n;

endmodule
