// Fold of equal keys within a beat into the first lane of each set.
module gbu_combine (
  input          c0_valid,
  input  [3:0]   c0_mask,
  input  [127:0] c0_key,
  input  [255:0] c0_value,
  input          aggregate,
  input          agg_max,
  output         beat_enter,
  output [3:0]   lane_valid,
  output [255:0] lane_sum,
  output [11:0]  lane_count,
  output [127:0] lane_minmax
);

  wire [31:0] key0 = c0_key[31:0];
  wire [31:0] key1 = c0_key[63:32];
  wire [31:0] key2 = c0_key[95:64];
  wire [31:0] key3 = c0_key[127:96];

  wire [63:0] value0 = c0_value[63:0];
  wire [63:0] value1 = c0_value[127:64];
  wire [63:0] value2 = c0_value[191:128];
  wire [63:0] value3 = c0_value[255:192];

  // KEY MATCHES

  wire same01 = c0_mask[0] & c0_mask[1] & (key0 == key1);
  wire same02 = c0_mask[0] & c0_mask[2] & (key0 == key2);
  wire same03 = c0_mask[0] & c0_mask[3] & (key0 == key3);
  wire same12 = c0_mask[1] & c0_mask[2] & (key1 == key2);
  wire same13 = c0_mask[1] & c0_mask[3] & (key1 == key3);
  wire same23 = c0_mask[2] & c0_mask[3] & (key2 == key3);

  // first lane of each set of equal keys
  wire first0 = c0_mask[0];
  wire first1 = c0_mask[1] & !same01;
  wire first2 = c0_mask[2] & !same02 & !same12;
  wire first3 = c0_mask[3] & !same03 & !same13 & !same23;

  // Only beats taken in AGGREGATE enter C1
  wire enter = c0_valid & aggregate;

  assign beat_enter = enter & (|c0_mask);
  assign lane_valid = {4{enter}} & {first3, first2, first1, first0};

  // COUNT

  assign lane_count[2:0] = 3'd1 + {2'b00, same01} + {2'b00, same02} + {2'b00, same03};
  assign lane_count[5:3] = 3'd1 + {2'b00, same12} + {2'b00, same13};
  assign lane_count[8:6] = 3'd1 + {2'b00, same23};
  assign lane_count[11:9] = 3'd1;

  // SUM

  // The key compares gate the addends, then carry-save layers leave one carry-propagate add per lane
  wire [63:0] add01 = {64{same01}} & value1;
  wire [63:0] add02 = {64{same02}} & value2;
  wire [63:0] add03 = {64{same03}} & value3;
  wire [63:0] add12 = {64{same12}} & value2;
  wire [63:0] add13 = {64{same13}} & value3;
  wire [63:0] add23 = {64{same23}} & value3;

  // lane 0, four addends
  wire [63:0] partial0 = value0 ^ add01 ^ add02;
  wire [62:0] carry0 = (value0[62:0] & add01[62:0]) | (value0[62:0] & add02[62:0]) | (add01[62:0] & add02[62:0]);
  wire [63:0] shifted0 = {carry0, 1'b0};
  wire [63:0] partial1 = partial0 ^ shifted0 ^ add03;
  wire [62:0] carry1 = (partial0[62:0] & shifted0[62:0]) | (partial0[62:0] & add03[62:0]) | (shifted0[62:0] & add03[62:0]);

  assign lane_sum[63:0] = partial1 + {carry1, 1'b0};

  // lane 1, three addends
  wire [63:0] partial2 = value1 ^ add12 ^ add13;
  wire [62:0] carry2 = (value1[62:0] & add12[62:0]) | (value1[62:0] & add13[62:0]) | (add12[62:0] & add13[62:0]);

  assign lane_sum[127:64] = partial2 + {carry2, 1'b0};

  // lanes 2 and 3
  assign lane_sum[191:128] = value2 + add23;
  assign lane_sum[255:192] = value3;

  // MIN OR MAX

  // Inverting the values turns MAX into MIN of the same signed order
  wire [31:0] rank0 = value0[31:0] ^ {32{agg_max}};
  wire [31:0] rank1 = value1[31:0] ^ {32{agg_max}};
  wire [31:0] rank2 = value2[31:0] ^ {32{agg_max}};
  wire [31:0] rank3 = value3[31:0] ^ {32{agg_max}};

  // keepJK: lane J wins over the higher lane K; ties go to the lower lane, so one lane wins a set
  wire keep01 = !($signed(rank1) < $signed(rank0));
  wire keep02 = !($signed(rank2) < $signed(rank0));
  wire keep03 = !($signed(rank3) < $signed(rank0));
  wire keep12 = !($signed(rank2) < $signed(rank1));
  wire keep13 = !($signed(rank3) < $signed(rank1));
  wire keep23 = !($signed(rank3) < $signed(rank2));

  // pickIJ: lane J holds the result of the set led by lane I
  wire pick00 = (!same01 | keep01) & (!same02 | keep02) & (!same03 | keep03);
  wire pick01 = same01 & !keep01 & (!same02 | keep12) & (!same03 | keep13);
  wire pick02 = same02 & !keep02 & (!same01 | !keep12) & (!same03 | keep23);
  wire pick03 = same03 & !keep03 & (!same01 | !keep13) & (!same02 | !keep23);

  wire pick11 = (!same12 | keep12) & (!same13 | keep13);
  wire pick12 = same12 & !keep12 & (!same13 | keep23);
  wire pick13 = same13 & !keep13 & (!same12 | !keep23);

  wire pick22 = !same23 | keep23;
  wire pick23 = same23 & !keep23;

  assign lane_minmax[31:0] = ({32{pick00}} & value0[31:0]) | ({32{pick01}} & value1[31:0]) | ({32{pick02}} & value2[31:0]) | ({32{pick03}} & value3[31:0]);
  assign lane_minmax[63:32] = ({32{pick11}} & value1[31:0]) | ({32{pick12}} & value2[31:0]) | ({32{pick13}} & value3[31:0]);
  assign lane_minmax[95:64] = ({32{pick22}} & value2[31:0]) | ({32{pick23}} & value3[31:0]);
  assign lane_minmax[127:96] = value3[31:0];

endmodule
