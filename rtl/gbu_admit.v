// Admission rule that decides tuple_ready from the beat on the tuple pins.
module gbu_admit #(
  parameter DIRECT_BANKS = 8
) (
  input          clk,
  input          reset,
  input          tuple_valid,
  input          tuple_ready,
  input  [127:0] tuple_key,
  input  [3:0]   tuple_mask,
  input          tuple_last,
  input          accept_enable,
  input          aggregate,
  input          hash_only,
  input  [31:0]  base,
  output         ready_next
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

  always @(posedge clk) begin
    base_low <= base[OFFSET_BITS-1:0];
    base_high <= base[31:OFFSET_BITS];
    base_high_next <= base[31:OFFSET_BITS] + 1'b1;
    direct_enable <= !hash_only;
  end

  // CHARGES OF THE BEAT ON THE PINS

  wire taken = tuple_valid & tuple_ready;
  wire charging = tuple_ready & aggregate;

  // charge[4*g + i]: lane i charges group g
  wire [4*GROUPS-1:0]       charge;
  wire [3:0]                present;
  wire [3:0]                above;
  wire [7:0]                direct_case;
  wire [3:0]                direct;
  wire [4*DIRECT_BANKS-1:0] low;

  genvar i;
  genvar x;
  genvar k;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane
      wire [31:0] key = tuple_key[32*i +: 32];

      // Direct when key - base, modulo 2^32, is below 128 * DIRECT_BANKS. direct_case holds the
      // answer for both results of the slower low compare.
      //
      // Synthesis sees no input delay, so it would rebuild these compares as ripple chains to
      // save area. The kept group results hold them to a two-level tree.
      localparam LOW_GROUPS = (OFFSET_BITS + 2) / 3;
      localparam HIGH_GROUPS = (HIGH_BITS + 3) / 4;

      (* keep *) wire [LOW_GROUPS-1:0]  low_greater;
      (* keep *) wire [LOW_GROUPS-1:0]  low_equal;
      (* keep *) wire [HIGH_GROUPS-1:0] high_equal;
      (* keep *) wire [HIGH_GROUPS-1:0] high_equal_next;

      for (k = 0; k < LOW_GROUPS; k = k + 1) begin : g_low_group
        localparam TOP = (3*k + 2 < OFFSET_BITS) ? 3*k + 2 : OFFSET_BITS - 1;

        assign low_greater[k] = key[TOP:3*k] > base_low[TOP:3*k];
        assign low_equal[k] = key[TOP:3*k] == base_low[TOP:3*k];
      end

      for (k = 0; k < HIGH_GROUPS; k = k + 1) begin : g_high_group
        localparam TOP = (4*k + 3 < HIGH_BITS) ? 4*k + 3 : HIGH_BITS - 1;

        assign high_equal[k] = key[OFFSET_BITS+TOP:OFFSET_BITS+4*k] == base_high[TOP:4*k];
        assign high_equal_next[k] = key[OFFSET_BITS+TOP:OFFSET_BITS+4*k] == base_high_next[TOP:4*k];
      end

      // key[OFFSET_BITS-1:0] >= base_low, from the most significant group down
      reg above_lane;

      always @(*) begin : p_above
        integer group;

        above_lane = 1'b1;
        for (group = 0; group < LOW_GROUPS; group = group + 1)
          above_lane = low_greater[group] | (low_equal[group] & above_lane);
      end

      assign above[i] = above_lane;
      assign direct_case[2*i] = direct_enable & (&high_equal_next);
      assign direct_case[2*i + 1] = direct_enable & (&high_equal);

      assign present[i] = tuple_valid & charging & tuple_mask[i];
      assign direct[i] = above[i] ? direct_case[2*i + 1] : direct_case[2*i];

      for (x = 0; x < DIRECT_BANKS; x = x + 1) begin : g_low
        localparam [BANK_BITS-1:0] LOW = x;

        assign low[i*DIRECT_BANKS + x] = key[BANK_BITS-1:0] == LOW;
        assign charge[4*x + i] = present[i] & direct[i] & low[i*DIRECT_BANKS + x];
      end

      assign charge[4*DIRECT_BANKS + i] = present[i] & !direct[i];
    end
  endgenerate

  // BACKLOG PER GROUP

  // charges of the beat taken at the last edge
  reg [4*GROUPS-1:0] charge_taken;

  always @(posedge clk) begin
    if (reset)
      charge_taken <= {4*GROUPS{1'b0}};
    else
      charge_taken <= charge;
  end

  // With P the charges of all taken beats that will be pending after the next edge, the beat on
  // the pins may add up to 2 - max(P - 1, 0): tight is P >= 2 and full is P >= 4
  wire [GROUPS-1:0] tight;
  wire [GROUPS-1:0] full;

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

      assign tight[g] = pending_two;
      assign full[g] = pending_four;
    end
  endgenerate

  // LIMIT CHECK

  // A beat on the pins is only taken while P <= 2 in every group, so one new charge always fits,
  // two fit unless the group is tight, and three never do. The low compares come last from the
  // pins, so every pair and triple of lanes is worked out for each of their results and the
  // compares only select.
  wire [5:0] pair_over;
  wire [3:0] triple_over;

  genvar j;
  genvar c;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_first
      for (j = i + 1; j < 4; j = j + 1) begin : g_second
        localparam PAIR = (i == 0) ? j - 1 : i + j;
        wire both_direct_tight = |(low[i*DIRECT_BANKS +: DIRECT_BANKS] & low[j*DIRECT_BANKS +: DIRECT_BANKS] & tight[DIRECT_BANKS-1:0]);
        wire both_overflow_tight = tight[DIRECT_BANKS];
        wire [3:0] over_case;

        for (c = 0; c < 4; c = c + 1) begin : g_case
          wire direct_first = direct_case[2*i + c/2];
          wire direct_second = direct_case[2*j + c%2];

          assign over_case[c] = direct_first ? direct_second & both_direct_tight : !direct_second & both_overflow_tight;
        end

        assign pair_over[PAIR] = present[i] & present[j] & over_case[{above[i], above[j]}];
      end
    end

    for (i = 0; i < 4; i = i + 1) begin : g_triple
      // triple i holds every lane but lane i
      localparam A = (i == 0) ? 1 : 0;
      localparam B = (i <= 1) ? 2 : 1;
      localparam C = (i <= 2) ? 3 : 2;
      wire same_bank = |(low[A*DIRECT_BANKS +: DIRECT_BANKS] & low[B*DIRECT_BANKS +: DIRECT_BANKS] & low[C*DIRECT_BANKS +: DIRECT_BANKS]);
      wire [7:0] over_case;

      for (c = 0; c < 8; c = c + 1) begin : g_case
        wire direct_a = direct_case[2*A + c/4];
        wire direct_b = direct_case[2*B + (c/2)%2];
        wire direct_c = direct_case[2*C + c%2];

        assign over_case[c] = (direct_a & direct_b & direct_c & same_bank) | (!direct_a & !direct_b & !direct_c);
      end

      assign triple_over[i] = present[A] & present[B] & present[C] & over_case[{above[A], above[B], above[C]}];
    end
  endgenerate

  // READY

  // Ready stays low for two cycles after a last beat, until the state has left the pass
  reg last_hold;

  always @(posedge clk) begin
    if (reset)
      last_hold <= 1'b0;
    else
      last_hold <= taken & tuple_last;
  end

  wire hold = !accept_enable | last_hold | (|full);

  assign ready_next = !hold & !(taken & tuple_last) & !(|pair_over) & !(|triple_over);

endmodule
