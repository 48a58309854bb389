// Direct bank that reads, accumulates and writes one group entry a cycle.
module gbu_direct_bank (
  input         clk,
  input         reset,
  input         test_enable,
  input         agg_max,
  input         update_valid,
  input  [6:0]  update_row,
  input  [63:0] update_sum,
  input  [2:0]  update_count,
  input  [31:0] update_minmax,
  input         clear_valid,
  input  [6:0]  clear_row,
  input         drain_read,
  input  [6:0]  drain_row,
  output [31:0] drain_count,
  output [63:0] drain_sum,
  output [31:0] drain_minmax,
  output        busy
);

  // ISSUE

  // The update bus arrives late from the crossbar, so it goes straight to the read port and the payload flops
  wire       read_enable = update_valid | drain_read;
  wire [6:0] read_address = drain_read ? drain_row : update_row;

  reg        payload_valid;
  reg [6:0]  payload_row;
  reg [63:0] payload_sum;
  reg [2:0]  payload_count;
  reg [31:0] payload_minmax;

  always @(posedge clk) begin
    if (reset)
      payload_valid <= 1'b0;
    else
      payload_valid <= update_valid;
  end

  // Every use of the payload is qualified by payload_valid, so it loads only with an update
  wire payload_clk;

  gbu_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (update_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    payload_row <= update_row;
    payload_sum <= update_sum;
    payload_count <= update_count;
    payload_minmax <= update_minmax;
  end

  // ROW CLEAR

  // Init sweep and drain both write zeros one edge after the request
  reg       zero_valid;
  reg [6:0] zero_row;

  always @(posedge clk) begin
    if (reset)
      zero_valid <= 1'b0;
    else
      zero_valid <= clear_valid | drain_read;
  end

  wire zero_clk;

  gbu_clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (clear_valid | drain_read | reset),
    .test_enable (test_enable),
    .gated_clk   (zero_clk)
  );

  always @(posedge zero_clk) begin
    zero_row <= drain_read ? drain_row : clear_row;
  end

  // ACCUMULATE

  wire [63:0] sum_read_data;
  wire [63:0] count_read_data;

  reg         forward_valid;
  reg  [6:0]  forward_row;
  reg  [63:0] forward_sum;
  reg  [31:0] forward_count;
  reg  [31:0] forward_minmax;

  // Selects come from flops and settle long before the macro data
  wire forward_match = forward_valid & (forward_row == payload_row);
  wire use_forward = payload_valid & forward_match;
  wire use_read = payload_valid & ~forward_match;

  // With no update both selects are low and the payload is masked, so a clear writes zeros
  wire [63:0] old_sum = ({64{use_forward}} & forward_sum) | ({64{use_read}} & sum_read_data);
  wire [31:0] old_count = ({32{use_forward}} & forward_count) | ({32{use_read}} & count_read_data[63:32]);
  wire [31:0] old_minmax = ({32{use_forward}} & forward_minmax) | ({32{use_read}} & count_read_data[31:0]);

  wire [63:0] add_sum = payload_sum & {64{payload_valid}};
  wire [2:0]  add_count = payload_count & {3{payload_valid}};
  wire [31:0] add_minmax = payload_minmax & {32{payload_valid}};

  // sum
  wire [63:0] new_sum = old_sum + add_sum;

  // saturating count
  wire [32:0] count_total = {1'b0, old_count} + {30'd0, add_count};
  wire [31:0] new_count = count_total[31:0] | {32{count_total[32]}};

  // Signed order is unsigned order with the sign bit inverted, and MAX inverts every bit to reuse the less-than
  wire        empty = old_count == 32'd0;
  wire [31:0] order_add = {~add_minmax[31], add_minmax[30:0]} ^ {32{agg_max}};
  wire [31:0] order_old = {~old_minmax[31], old_minmax[30:0]} ^ {32{agg_max}};
  wire        take_value = empty | (order_add < order_old);
  wire [31:0] new_minmax = take_value ? add_minmax : old_minmax;

  // WRITE

  wire       write_valid = payload_valid;
  wire       write_enable = write_valid | zero_valid;
  wire [6:0] write_address = payload_valid ? payload_row : zero_row;

  // forwarding register
  wire forward_clk;

  gbu_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (payload_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  always @(posedge clk) begin
    if (reset)
      forward_valid <= 1'b0;
    else
      forward_valid <= payload_valid;
  end

  always @(posedge forward_clk) begin
    forward_row <= payload_row;
    forward_sum <= new_sum;
    forward_count <= new_count;
    forward_minmax <= new_minmax;
  end

  // MACROS

  gbu_sram_128x64 u_sram_sum (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sum_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (new_sum)
  );

  gbu_sram_128x64 u_sram_count (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (count_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({new_count, new_minmax})
  );

  // OUTPUTS

  assign drain_sum = sum_read_data;
  assign drain_count = count_read_data[63:32];
  assign drain_minmax = count_read_data[31:0];
  assign busy = payload_valid;

endmodule
