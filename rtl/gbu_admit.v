// Admission rule that decides tuple_ready from the beat on the tuple pins.
module gbu_admit #(
  parameter DIRECT_BANKS = 8
) (
  input          clk,
  input          reset,
  input          port_reset,
  input          test_enable,
  input          tuple_valid,
  input  [127:0] tuple_key,
  input  [3:0]   tuple_mask,
  input          tuple_last,
  input          accept_enable,
  input          aggregate,
  input          hash_only,
  input  [31:0]  base,
  input          config_load,
  output         tuple_ready
);

  localparam BANK_BITS = (DIRECT_BANKS > 4) ? 3 : 2;
  localparam OFFSET_BITS = BANK_BITS + 7;
  localparam HIGH_BITS = 32 - OFFSET_BITS;

  // Group x < DIRECT_BANKS counts the direct keys whose low bits are x, which all go to bank
  // (x - base) mod DIRECT_BANKS. Group DIRECT_BANKS stands for both overflow banks, which always
  // take the same charges.
  localparam GROUPS = DIRECT_BANKS + 1;

  // BASE CONSTANTS

  // The pins arrive 650 ps into the cycle, so the range check meets registered constants only
  reg [OFFSET_BITS-1:0] base_low;
  reg [HIGH_BITS-1:0]   base_high;
  reg [HIGH_BITS-1:0]   base_high_next;
  reg                   direct_enable;

  // The controller changes base and hash_only only at the edge that sets config_load
  wire base_clk;

  gbu_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (config_load | reset),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always @(posedge base_clk) begin
    base_low <= base[OFFSET_BITS-1:0];
    base_high <= base[31:OFFSET_BITS];
    base_high_next <= base[31:OFFSET_BITS] + 1'b1;
    direct_enable <= !hash_only;
  end

  // RANGE CHECK OF THE BEAT ON THE PINS

  wire taken = tuple_valid & tuple_ready;
  wire charging = tuple_ready & aggregate;

  wire [3:0] present;
  wire [3:0] above;
  wire [3:0] same_high;
  wire [3:0] next_high;
  wire [3:0] direct_same;
  wire [3:0] direct_next;
  wire [3:0] outlier_same;
  wire [3:0] outlier_next;

  genvar i;
  genvar j;
  genvar x;
  genvar k;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane
      wire [31:0] key = tuple_key[32*i +: 32];

      // Direct when key - base, modulo 2^32, is below 128 * DIRECT_BANKS: the high bits equal
      // those of the base when the low bits are at least the base's, else those of the base plus
      // one.
      //
      // Synthesis sees no input delay, so it would rebuild these compares as ripple chains to
      // save area. The kept group results hold them to a two-level tree.
      localparam LOW_GROUPS = (OFFSET_BITS + 2) / 3;
      localparam HIGH_GROUPS = (HIGH_BITS + 3) / 4;

      (* keep *) wire [LOW_GROUPS-1:1]  low_greater;
      (* keep *) wire [LOW_GROUPS-1:1]  low_equal;
      (* keep *) wire [HIGH_GROUPS-1:0] high_equal;
      (* keep *) wire [HIGH_GROUPS-1:0] high_equal_next;

      for (k = 1; k < LOW_GROUPS; k = k + 1) begin : g_low_group
        localparam TOP = (3*k + 2 < OFFSET_BITS) ? 3*k + 2 : OFFSET_BITS - 1;

        assign low_greater[k] = key[TOP:3*k] > base_low[TOP:3*k];
        assign low_equal[k] = key[TOP:3*k] == base_low[TOP:3*k];
      end

      for (k = 0; k < HIGH_GROUPS; k = k + 1) begin : g_high_group
        localparam TOP = (4*k + 3 < HIGH_BITS) ? 4*k + 3 : HIGH_BITS - 1;

        assign high_equal[k] = key[OFFSET_BITS+TOP:OFFSET_BITS+4*k] == base_high[TOP:4*k];
        assign high_equal_next[k] = key[OFFSET_BITS+TOP:OFFSET_BITS+4*k] == base_high_next[TOP:4*k];
      end

      // key[OFFSET_BITS-1:0] >= base_low, with the lowest group entering last. Its key bits also
      // feed the bank checks and flops, so they carry the most load.
      (* keep *) wire low_at_least = key[2:0] >= base_low[2:0];
      (* keep *) wire upper_equal = &low_equal[LOW_GROUPS-1:1];
      (* keep *) reg  upper_greater;

      always @(*) begin : p_upper
        integer group;
        integer upper;
        reg equal_above;

        upper_greater = 1'b0;
        for (group = 1; group < LOW_GROUPS; group = group + 1) begin
          equal_above = 1'b1;
          for (upper = group + 1; upper < LOW_GROUPS; upper = upper + 1)
            equal_above = equal_above & low_equal[upper];
          upper_greater = upper_greater | (low_greater[group] & equal_above);
        end
      end

      assign above[i] = upper_greater | (upper_equal & low_at_least);
      assign same_high[i] = direct_enable & (&high_equal);
      assign next_high[i] = direct_enable & (&high_equal_next);
      assign present[i] = tuple_valid & charging & tuple_mask[i];

      // the charge of the lane for either result of the low compare
      assign direct_same[i] = present[i] & same_high[i];
      assign direct_next[i] = present[i] & next_high[i];
      assign outlier_same[i] = present[i] & !same_high[i];
      assign outlier_next[i] = present[i] & !next_high[i];
    end
  endgenerate

  // SHARED DIRECT GROUPS ON THE PINS

  // A beat on the pins is only taken while P <= 2 in every group, so one new charge always fits,
  // two fit unless the group is tight, and three never do. The low key bits alone tell which
  // lanes share a direct group, so that part is settled before the edge.
  wire [DIRECT_BANKS-1:0] tight;
  wire [5:0]              pair_tight;
  wire [3:0]              triple_same;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_first
      for (j = i + 1; j < 4; j = j + 1) begin : g_second
        localparam PAIR = (i == 0) ? j - 1 : i + j;
        wire [BANK_BITS-1:0] low_first = tuple_key[32*i +: BANK_BITS];
        wire [BANK_BITS-1:0] low_second = tuple_key[32*j +: BANK_BITS];

        assign pair_tight[PAIR] = (low_first == low_second) & tight[low_first];
      end
    end

    for (i = 0; i < 4; i = i + 1) begin : g_triple
      // triple i holds every lane but lane i
      localparam A = (i == 0) ? 1 : 0;
      localparam B = (i <= 1) ? 2 : 1;
      localparam C = (i <= 2) ? 3 : 2;
      wire [BANK_BITS-1:0] low_a = tuple_key[32*A +: BANK_BITS];
      wire [BANK_BITS-1:0] low_b = tuple_key[32*B +: BANK_BITS];
      wire [BANK_BITS-1:0] low_c = tuple_key[32*C +: BANK_BITS];

      assign triple_same[i] = (low_a == low_b) & (low_a == low_c);
    end
  endgenerate

  // BEAT TAKEN AT THE LAST EDGE

  // The pins leave time for the compares only, so the charges and the limit check of a taken beat
  // are worked out after the edge
  reg [3:0]             lane_direct_same;
  reg [3:0]             lane_direct_next;
  reg [3:0]             lane_outlier_same;
  reg [3:0]             lane_outlier_next;
  reg [3:0]             lane_above;
  reg [4*BANK_BITS-1:0] lane_low;
  reg [5:0]             lane_pair_tight;
  reg [3:0]             lane_triple_same;

  always @(posedge clk) begin
    if (reset) begin
      lane_direct_same <= 4'd0;
      lane_direct_next <= 4'd0;
      lane_outlier_same <= 4'd0;
      lane_outlier_next <= 4'd0;
    end else begin
      lane_direct_same <= direct_same;
      lane_direct_next <= direct_next;
      lane_outlier_same <= outlier_same;
      lane_outlier_next <= outlier_next;
    end
  end

  always @(posedge clk) begin
    lane_above <= above;
    lane_pair_tight <= pair_tight;
    lane_triple_same <= triple_same;
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane_low
      always @(posedge clk)
        lane_low[BANK_BITS*i +: BANK_BITS] <= tuple_key[32*i +: BANK_BITS];
    end
  endgenerate

  // charge_taken[4*g + i]: lane i of the taken beat charges group g
  wire [4*GROUPS-1:0] charge_taken;
  wire [3:0]          direct_taken;
  wire [3:0]          outlier_taken;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_charge
      assign direct_taken[i] = lane_above[i] ? lane_direct_same[i] : lane_direct_next[i];
      assign outlier_taken[i] = lane_above[i] ? lane_outlier_same[i] : lane_outlier_next[i];

      for (x = 0; x < DIRECT_BANKS; x = x + 1) begin : g_bank
        localparam [BANK_BITS-1:0] LOW = x;

        assign charge_taken[4*x + i] = direct_taken[i] & (lane_low[BANK_BITS*i +: BANK_BITS] == LOW);
      end

      assign charge_taken[4*DIRECT_BANKS + i] = outlier_taken[i];
    end
  endgenerate

  // BACKLOG PER GROUP

  // With P the charges of all taken beats that will be pending after the next edge, a beat may
  // add up to 2 - max(P - 1, 0): tight is P >= 2 and full is P >= 4
  wire [GROUPS-1:0] full;
  wire              overflow_tight;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      // Charges of earlier beats that will be pending after the next edge, as a thermometer
      // (waiting[k] is at least k + 1). It stays below five because a beat is only taken while
      // at most two charges are pending.
      reg [3:0] waiting;

      wire [3:0] last = charge_taken[4*g +: 4];
      wire last_one = |last;
      wire last_two = (last[0] & last[1]) | (last[0] & last[2]) | (last[0] & last[3]) | (last[1] & last[2]) | (last[1] & last[3]) | (last[2] & last[3]);
      wire last_three = (last[0] & last[1] & last[2]) | (last[0] & last[1] & last[3]) | (last[0] & last[2] & last[3]) | (last[1] & last[2] & last[3]);
      wire last_four = &last;

      // pending after the next edge, P = waiting + last
      wire pending_two = waiting[1] | (waiting[0] & last_one) | last_two;
      wire pending_three = waiting[2] | (waiting[1] & last_one) | (waiting[0] & last_two) | last_three;
      wire pending_four = waiting[3] | (waiting[2] & last_one) | (waiting[1] & last_two) | (waiting[0] & last_three) | last_four;
      wire pending_five = (waiting[3] & last_one) | (waiting[2] & last_two) | (waiting[1] & last_three) | (waiting[0] & last_four);

      // one charge retires at every edge
      always @(posedge clk) begin
        if (reset)
          waiting <= 4'd0;
        else
          waiting <= {pending_five, pending_four, pending_three, pending_two};
      end

      assign full[g] = pending_four;

      // The first bit of the overflow backlog is its tight flag of the cycle before, when the
      // taken beat was on the pins.
      if (g < DIRECT_BANKS) begin : g_tight
        assign tight[g] = pending_two;
      end else begin : g_overflow_tight
        assign overflow_tight = waiting[0];
      end
    end
  endgenerate

  // LIMIT CHECK

  // pairs and triples of the taken beat in one group
  wire [5:0] pair_over;
  wire [3:0] triple_over;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pair_first
      for (j = i + 1; j < 4; j = j + 1) begin : g_pair_second
        localparam PAIR = (i == 0) ? j - 1 : i + j;

        assign pair_over[PAIR] = (direct_taken[i] & direct_taken[j] & lane_pair_tight[PAIR]) | (outlier_taken[i] & outlier_taken[j] & overflow_tight);
      end
    end

    for (i = 0; i < 4; i = i + 1) begin : g_triple_over
      localparam A = (i == 0) ? 1 : 0;
      localparam B = (i <= 1) ? 2 : 1;
      localparam C = (i <= 2) ? 3 : 2;

      assign triple_over[i] = (direct_taken[A] & direct_taken[B] & direct_taken[C] & lane_triple_same[i]) | (outlier_taken[A] & outlier_taken[B] & outlier_taken[C]);
    end
  endgenerate

  // READY

  // Ready stays low for two cycles after a last beat, until the state has left the pass
  reg last_hold;
  reg ready_open;

  wire hold = !accept_enable | last_hold | (|full);

  always @(posedge clk) begin
    if (reset) begin
      last_hold <= 1'b0;
      ready_open <= 1'b0;
    end else begin
      last_hold <= taken & tuple_last;
      ready_open <= !hold & !(taken & tuple_last);
    end
  end

  // The limit check of the beat taken at the last edge comes after the flops, so tuple_ready is
  // a few gates from the clock. The port reset closes it from the assertion of rst_n.
  assign tuple_ready = ready_open & !port_reset & !(|pair_over) & !(|triple_over);

endmodule
