// Crossbar that holds C1 and the older beat and issues one update a cycle to every bank.
module gbu_xbar #(
  parameter DIRECT_BANKS = 8
) (
  input                           clk,
  input                           reset,
  input                           test_enable,
  input                           beat_enter,
  input  [3:0]                    lane_valid,
  input  [4*(DIRECT_BANKS+2)-1:0] lane_target,
  input  [27:0]                   lane_index,
  input  [127:0]                  lane_key,
  input  [255:0]                  lane_sum,
  input  [11:0]                   lane_count,
  input  [127:0]                  lane_minmax,
  output [DIRECT_BANKS-1:0]       direct_valid,
  output [DIRECT_BANKS*7-1:0]     direct_row,
  output [DIRECT_BANKS*64-1:0]    direct_sum,
  output [DIRECT_BANKS*3-1:0]     direct_count,
  output [DIRECT_BANKS*32-1:0]    direct_minmax,
  output [1:0]                    overflow_valid,
  output [63:0]                   overflow_key,
  output [11:0]                   overflow_pair,
  output [127:0]                  overflow_sum,
  output [5:0]                    overflow_count,
  output [63:0]                   overflow_minmax,
  output                          busy
);

  localparam BANKS = DIRECT_BANKS + 2;

  // Two beat slots take turns. The newest slot is C1 and the other holds the older beat. Admission
  // leaves at most one older update per bank at a beat's first issue edge, and that update issues
  // there, so the older slot is always empty when the next beat arrives and one older beat suffices.

  // SLOT ORDER

  reg newest;

  always @(posedge clk) begin
    if (reset)
      newest <= 1'b0;
    else
      newest <= newest ^ beat_enter;
  end

  // slot that holds the older beat after this edge
  wire older_slot = !(newest ^ beat_enter);

  // SLOT DATA

  // Candidate c is lane c % 4 of slot c / 4
  wire [8*7-1:0]  slot_index;
  wire [8*32-1:0] slot_key;
  wire [8*64-1:0] slot_sum;
  wire [8*3-1:0]  slot_count;
  wire [8*32-1:0] slot_minmax;

  genvar s;
  genvar l;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_slot
      localparam SLOT = s;

      // A beat enters the slot that does not hold C1
      wire load = beat_enter & (newest != SLOT[0]);
      wire slot_clock;

      gbu_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | load),
        .test_enable (test_enable),
        .gated_clk   (slot_clock)
      );

      for (l = 0; l < 4; l = l + 1) begin : g_lane
        reg [6:0]  index;
        reg [31:0] key;
        reg [63:0] sum;
        reg [2:0]  count;
        reg [31:0] minmax;

        always @(posedge slot_clock) begin
          index <= lane_index[7*l +: 7];
          key <= lane_key[32*l +: 32];
          sum <= lane_sum[64*l +: 64];
          count <= lane_count[3*l +: 3];
          minmax <= lane_minmax[32*l +: 32];
        end

        assign slot_index[7*(4*s + l) +: 7] = index;
        assign slot_key[32*(4*s + l) +: 32] = key;
        assign slot_sum[64*(4*s + l) +: 64] = sum;
        assign slot_count[3*(4*s + l) +: 3] = count;
        assign slot_minmax[32*(4*s + l) +: 32] = minmax;
      end
    end
  endgenerate

  // SELECTION PER BANK

  wire [8*BANKS-1:0] request_all;

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      reg [7:0] request;
      reg [7:0] select;
      reg       issue;

      // lanes of the arriving beat for this bank
      wire [3:0] incoming = lane_valid & {lane_target[3*BANKS + b], lane_target[2*BANKS + b], lane_target[BANKS + b], lane_target[b]};

      // The selected lane issues at this edge and leaves its request
      wire [7:0] remaining = request & ~select;
      wire [7:0] request_next = !beat_enter ? remaining : newest ? {remaining[7:4], incoming} : {incoming, remaining[3:0]};

      // oldest beat first, lowest lane first
      wire [3:0] older_request = older_slot ? request_next[7:4] : request_next[3:0];
      wire [3:0] newer_request = older_slot ? request_next[3:0] : request_next[7:4];
      wire older_pending = |older_request;
      wire [3:0] candidates = older_pending ? older_request : newer_request;
      wire [3:0] lane_pick = candidates & (~candidates + 4'd1);
      wire pick_slot = older_pending ? older_slot : !older_slot;
      wire [7:0] select_next = pick_slot ? {lane_pick, 4'b0000} : {4'b0000, lane_pick};

      // The selected lane is still in request, so with no request and no beat the selection holds at zero
      wire bank_clk;

      gbu_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | beat_enter | (|request)),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
      );

      always @(posedge bank_clk) begin
        if (reset) begin
          request <= 8'd0;
          select <= 8'd0;
          issue <= 1'b0;
        end else begin
          request <= request_next;
          select <= select_next;
          issue <= |candidates;
        end
      end

      assign request_all[8*b +: 8] = request;

      // UPDATE BUS

      // Only one-hot selects and an AND-OR mux stand between the flops and the long wire to the bank
      reg [6:0]  index_out;
      reg [63:0] sum_out;
      reg [2:0]  count_out;
      reg [31:0] minmax_out;
      integer c;

      always @* begin
        index_out = 7'd0;
        sum_out = 64'd0;
        count_out = 3'd0;
        minmax_out = 32'd0;
        for (c = 0; c < 8; c = c + 1) begin
          index_out = index_out | ({7{select[c]}} & slot_index[7*c +: 7]);
          sum_out = sum_out | ({64{select[c]}} & slot_sum[64*c +: 64]);
          count_out = count_out | ({3{select[c]}} & slot_count[3*c +: 3]);
          minmax_out = minmax_out | ({32{select[c]}} & slot_minmax[32*c +: 32]);
        end
      end

      if (b < DIRECT_BANKS) begin : g_direct
        assign direct_valid[b] = issue;
        assign direct_row[7*b +: 7] = index_out;
        assign direct_sum[64*b +: 64] = sum_out;
        assign direct_count[3*b +: 3] = count_out;
        assign direct_minmax[32*b +: 32] = minmax_out;
      end else begin : g_overflow
        reg [31:0] key_out;
        integer k;

        always @* begin
          key_out = 32'd0;
          for (k = 0; k < 8; k = k + 1) begin
            key_out = key_out | ({32{select[k]}} & slot_key[32*k +: 32]);
          end
        end

        assign overflow_valid[b - DIRECT_BANKS] = issue;
        assign overflow_key[32*(b - DIRECT_BANKS) +: 32] = key_out;
        assign overflow_pair[6*(b - DIRECT_BANKS) +: 6] = index_out[5:0];
        assign overflow_sum[64*(b - DIRECT_BANKS) +: 64] = sum_out;
        assign overflow_count[3*(b - DIRECT_BANKS) +: 3] = count_out;
        assign overflow_minmax[32*(b - DIRECT_BANKS) +: 32] = minmax_out;
      end
    end
  endgenerate

  assign busy = |request_all;

endmodule
