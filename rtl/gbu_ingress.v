// Capture register C0 at the west tuple pins.
module gbu_ingress (
  input              clk,
  input              reset,
  input              test_enable,
  input              accept_enable,
  input              tuple_valid,
  input      [127:0] tuple_key,
  input      [255:0] tuple_value,
  input      [3:0]   tuple_mask,
  input              tuple_last,
  input              tuple_ready,
  output reg         c0_valid,
  output reg [3:0]   c0_mask,
  output reg [127:0] c0_key,
  output reg [255:0] c0_value,
  output reg         c0_last
);

  // HANDSHAKE

  always @(posedge clk) begin
    if (reset)
      c0_valid <= 1'b0;
    else
      c0_valid <= tuple_valid & tuple_ready;
  end

  // CAPTURE

  // The pins leave about 300 ps, so no load enable stands in front of the data flops. They are
  // clocked while accept_enable is high, as it is in every cycle in which ready can be high, and
  // c0_valid qualifies them. The admission flops would serve too but add load to tuple_ready.
  wire capture_clk;

  gbu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    c0_mask <= tuple_mask;
    c0_key <= tuple_key;
    c0_value <= tuple_value;
    c0_last <= tuple_last;
  end

endmodule
