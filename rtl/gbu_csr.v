// APB register block on pclk, with the clk-domain registers reached through the crossing.
module gbu_csr #(
  parameter DIRECT_BANKS = 8
) (
  input             pclk,
  input             reset,
  input      [9:0]  word_address,
  input             psel,
  input             penable,
  input             pwrite,
  input      [31:0] pwdata,
  output reg [31:0] prdata,
  output            pready,
  output reg        pslverr,
  output            irq,
  output reg        request,
  output reg [3:0]  request_index,
  output reg        request_write,
  output reg [2:0]  request_data,
  input             response_valid,
  input             clk_domain_reset,
  input      [31:0] response_data,
  input             response_error,
  output reg        config_agg_max,
  output reg [1:0]  config_base_mode,
  output reg [7:0]  config_share,
  output reg [31:0] config_base,
  input             irq_done,
  input             irq_error
);

  localparam [31:0] BANKS = DIRECT_BANKS;
  localparam [31:0] ID_VALUE = {16'h4742, 8'h01, BANKS[7:0]};

  // DECODE

  // An access is taken at the end of its setup cycle, so pready, prdata and pslverr are flops. One
  // that began while the domain was still in reset is taken at the first edge after the reset.
  reg        taken;
  reg        ready_local;
  reg        ready_remote;
  wire [9:0] index = word_address;
  wire       new_access = psel & !taken;
  wire       mapped = index < 10'd13;
  wire       local_register = index < 10'd4;
  wire       remote = mapped & !local_register;

  reg [1:0]  irq_enable;
  reg [31:0] local_value;

  always @* begin
    case (index[1:0])
      2'd0:
        local_value = ID_VALUE;
      2'd1:
        local_value = {16'd0, config_share, 5'd0, config_base_mode, config_agg_max};
      2'd2:
        local_value = config_base;
      default:
        local_value = {30'd0, irq_enable};
    endcase
  end

  // PCLK REGISTERS

  // A write takes effect at the edge that completes it, while the bus still holds the address and data
  wire local_write = ready_local & local_register & pwrite & !reset;

  // The clk side can still take a waiting START at its first edge after presetn falls, and it then
  // loads CONFIG and BASE. They are cleared only from the second pclk edge of the reset, when the
  // request has long been withdrawn.
  reg  reset_seen;
  wire config_reset = reset & reset_seen;

  always @(posedge pclk) begin
    reset_seen <= reset;
  end

  always @(posedge pclk) begin
    if (config_reset) begin
      config_agg_max <= 1'b0;
      config_base_mode <= 2'd0;
      config_share <= 8'h80;
      config_base <= 32'd0;
    end else if (local_write) begin
      if (index[1:0] == 2'd1) begin
        config_agg_max <= pwdata[0];
        config_base_mode <= pwdata[2:1];
        config_share <= pwdata[15:8];
      end
      if (index[1:0] == 2'd2)
        config_base <= pwdata;
    end
  end

  always @(posedge pclk) begin
    if (reset)
      irq_enable <= 2'd0;
    else if (local_write & (index[1:0] == 2'd3))
      irq_enable <= pwdata[1:0];
  end

  // CLK REGISTER REQUEST

  // An answer from the clk side that is withdrawn by a clk reset before the access ends is asked for again
  wire remote_withdrawn = ready_remote & clk_domain_reset;

  // The pclk reset closes the access from its assertion, ahead of the next edge
  assign pready = (ready_local | (ready_remote & !clk_domain_reset)) & !reset;

  always @(posedge pclk) begin
    if (reset)
      request <= 1'b0;
    else if (new_access & remote)
      request <= 1'b1;
    else if (response_valid)
      request <= 1'b0;
    else if (remote_withdrawn)
      request <= 1'b1;
  end

  // The index and data stay in flops until the crossing answers, while the APB bus holds the access.
  // Only COMMAND[0] and STATUS[9:8] are written on the clk side, so only those bits cross.
  always @(posedge pclk) begin
    if (new_access & remote) begin
      request_index <= index[3:0];
      request_write <= pwrite;
      request_data <= {pwdata[9:8], pwdata[0]};
    end
  end

  // COMPLETION

  // The access ends at the edge where pready and penable are high
  always @(posedge pclk) begin
    if (reset)
      taken <= 1'b0;
    else if (new_access)
      taken <= 1'b1;
    else if (pready & penable)
      taken <= 1'b0;
  end

  always @(posedge pclk) begin
    if (reset) begin
      ready_local <= 1'b0;
      ready_remote <= 1'b0;
    end else begin
      ready_local <= new_access & !remote;
      ready_remote <= request & response_valid;
    end
  end

  always @(posedge pclk) begin
    if (reset) begin
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (new_access & !remote) begin
      pslverr <= !mapped;
      prdata <= (mapped & !pwrite) ? local_value : 32'd0;
    end else if (request & response_valid) begin
      pslverr <= response_error;
      prdata <= request_write ? 32'd0 : response_data;
    end
  end

  // INTERRUPT

  assign irq = (irq_done & irq_enable[0]) | (irq_error & irq_enable[1]);

endmodule
