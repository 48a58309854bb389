// Four-phase request and acknowledge between pclk and clk, and the status bits for irq.
module gbu_cdc (
  input  clk,
  input  clk_reset,
  input  pclk,
  input  pclk_reset,
  input  rst_n,
  input  presetn,
  input  test_mode,
  input  request,
  output response_valid,
  output clk_domain_reset,
  output command_valid,
  input  command_ready,
  input  status_done,
  input  status_error,
  output irq_done,
  output irq_error
);

  // RESETS OF THE OTHER DOMAIN

  // Each reset also clears the half of the crossing that faces it
  wire apb_reset_in_clk;

  gbu_reset_sync u_apb_reset_sync (
    .clk        (clk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset_in_clk)
  );

  gbu_reset_sync u_main_reset_sync (
    .clk        (pclk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (clk_domain_reset)
  );

  wire clk_side_reset = clk_reset | apb_reset_in_clk;
  wire pclk_side_reset = pclk_reset | clk_domain_reset;

  // PCLK SIDE

  // While the clk domain is in reset the request is withdrawn, and it is raised again once the
  // clk domain is out of reset and the old acknowledge has fallen, so no access completes in reset
  reg  request_out;
  wire acknowledge_in;

  always @(posedge pclk) begin
    if (pclk_side_reset)
      request_out <= 1'b0;
    else if (request_out & acknowledge_in)
      request_out <= 1'b0;
    else if (request & !acknowledge_in)
      request_out <= 1'b1;
  end

  assign response_valid = request_out & acknowledge_in & !clk_domain_reset;

  // CLK SIDE

  wire request_in;
  reg  acknowledge_out;

  gbu_sync u_request_sync (
    .clk   (clk),
    .reset (clk_side_reset),
    .d     (request_out),
    .q     (request_in)
  );

  // The acknowledge rises when the controller takes the command and falls with the request
  always @(posedge clk) begin
    if (clk_side_reset)
      acknowledge_out <= 1'b0;
    else
      acknowledge_out <= request_in & (acknowledge_out | command_ready);
  end

  assign command_valid = request_in & !acknowledge_out;

  gbu_sync u_acknowledge_sync (
    .clk   (pclk),
    .reset (pclk_side_reset),
    .d     (acknowledge_out),
    .q     (acknowledge_in)
  );

  // STATUS FOR IRQ

  gbu_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (pclk),
    .reset (pclk_reset),
    .d     ({status_error, status_done}),
    .q     ({irq_error, irq_done})
  );

endmodule
