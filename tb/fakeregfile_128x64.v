// Behavioural model of the fakeregfile_128x64 register file with its Liberty pins.
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] words [0:127];

  // Both ports sample at the edge, so a read and a write of one row at the same edge return the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= words[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
