// Sampler that follows the keys of the sampling pass and chooses the direct base or hash-only mode.
module gbu_sampler (
  input              clk,
  input              reset,
  input              test_enable,
  input              sample,
  input              c0_valid,
  input      [3:0]   c0_mask,
  input      [127:0] c0_key,
  input              decide_start,
  input      [7:0]   share,
  output reg         decide_done,
  output reg [31:0]  decided_base,
  output reg         decided_hash_only,
  output reg [31:0]  sample_min,
  output reg [31:0]  sample_max,
  output reg [31:0]  sample_count
);

  // CLOCK GATE

  reg  decide_pending;
  reg  [6:0] decide_step;
  wire sampler_clk;

  gbu_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | sample | decide_start | decide_pending | (decide_step != 7'd0) | decide_done),
    .test_enable (test_enable),
    .gated_clk   (sampler_clk)
  );

  // Statistics restart when the sampling pass begins
  reg  sample_seen;
  wire sample_begin = sample & !sample_seen;
  wire restart = reset | sample_begin;

  always @(posedge sampler_clk) begin
    if (reset)
      sample_seen <= 1'b0;
    else
      sample_seen <= sample;
  end

  // STAGE P: KEYS

  reg [3:0]   p_present;
  reg [127:0] p_key;

  always @(posedge sampler_clk) begin
    if (reset)
      p_present <= 4'd0;
    else
      p_present <= {4{c0_valid & sample}} & c0_mask;
  end

  always @(posedge sampler_clk) begin
    p_key <= c0_key;
  end

  // Vote 0 counts blocks key[31:11], and vote 1 counts that block plus key[10]
  wire [20:0] p_block0 = p_key[31:11];
  wire [20:0] p_block1 = p_key[63:43];
  wire [20:0] p_block2 = p_key[95:75];
  wire [20:0] p_block3 = p_key[127:107];
  wire [20:0] p_above0 = p_block0 + 21'd1;
  wire [20:0] p_above1 = p_block1 + 21'd1;
  wire [20:0] p_above2 = p_block2 + 21'd1;
  wire [20:0] p_above3 = p_block3 + 21'd1;

  // Lane pair flags, pair order (1,0) (2,0) (2,1) (3,0) (3,1) (3,2): equal blocks, later lane one block up or down
  wire [5:0] p_pair_same;
  wire [5:0] p_pair_up;
  wire [5:0] p_pair_down;

  assign p_pair_same[0] = p_block1 == p_block0;
  assign p_pair_same[1] = p_block2 == p_block0;
  assign p_pair_same[2] = p_block2 == p_block1;
  assign p_pair_same[3] = p_block3 == p_block0;
  assign p_pair_same[4] = p_block3 == p_block1;
  assign p_pair_same[5] = p_block3 == p_block2;

  assign p_pair_up[0] = p_block1 == p_above0;
  assign p_pair_up[1] = p_block2 == p_above0;
  assign p_pair_up[2] = p_block2 == p_above1;
  assign p_pair_up[3] = p_block3 == p_above0;
  assign p_pair_up[4] = p_block3 == p_above1;
  assign p_pair_up[5] = p_block3 == p_above2;

  assign p_pair_down[0] = p_above1 == p_block0;
  assign p_pair_down[1] = p_above2 == p_block0;
  assign p_pair_down[2] = p_above2 == p_block1;
  assign p_pair_down[3] = p_above3 == p_block0;
  assign p_pair_down[4] = p_above3 == p_block1;
  assign p_pair_down[5] = p_above3 == p_block2;

  // plain minimum and maximum of lane pairs
  wire [31:0] p_lane0 = p_key[31:0];
  wire [31:0] p_lane1 = p_key[63:32];
  wire [31:0] p_lane2 = p_key[95:64];
  wire [31:0] p_lane3 = p_key[127:96];

  wire        p_low_pick1 = !p_present[0] | (p_present[1] & (p_lane1 < p_lane0));
  wire        p_high_pick1 = !p_present[0] | (p_present[1] & (p_lane1 > p_lane0));
  wire        p_low_pick3 = !p_present[2] | (p_present[3] & (p_lane3 < p_lane2));
  wire        p_high_pick3 = !p_present[2] | (p_present[3] & (p_lane3 > p_lane2));

  wire [1:0]  p_pair_count0 = {1'b0, p_present[0]} + {1'b0, p_present[1]};
  wire [1:0]  p_pair_count1 = {1'b0, p_present[2]} + {1'b0, p_present[3]};
  wire [2:0]  p_lane_count = {1'b0, p_pair_count0} + {1'b0, p_pair_count1};

  // STAGE Q: BLOCKS AND PAIR FLAGS

  reg [3:0]   q_present;
  reg [83:0]  q_block;
  reg [83:0]  q_above;
  reg [43:0]  q_low;
  reg [5:0]   q_pair_same;
  reg [5:0]   q_pair_up;
  reg [5:0]   q_pair_down;
  reg [1:0]   q_pair_valid;
  reg [31:0]  q_min01;
  reg [31:0]  q_max01;
  reg [31:0]  q_min23;
  reg [31:0]  q_max23;

  always @(posedge sampler_clk) begin
    if (reset) begin
      q_present <= 4'd0;
      q_pair_valid <= 2'd0;
    end else begin
      q_present <= p_present;
      q_pair_valid <= {|p_present[3:2], |p_present[1:0]};
    end
  end

  always @(posedge sampler_clk) begin
    q_block <= {p_block3, p_block2, p_block1, p_block0};
    q_above <= {p_above3, p_above2, p_above1, p_above0};
    q_low <= {p_key[106:96], p_key[74:64], p_key[42:32], p_key[10:0]};
    q_pair_same <= p_pair_same;
    q_pair_up <= p_pair_up;
    q_pair_down <= p_pair_down;
    q_min01 <= p_low_pick1 ? p_lane1 : p_lane0;
    q_max01 <= p_high_pick1 ? p_lane1 : p_lane0;
    q_min23 <= p_low_pick3 ? p_lane3 : p_lane2;
    q_max23 <= p_high_pick3 ? p_lane3 : p_lane2;
  end

  // SAMPLE COUNT, MINIMUM AND MAXIMUM

  reg         beat_valid;
  reg  [31:0] beat_min;
  reg  [31:0] beat_max;
  reg         sample_filled;

  always @(posedge sampler_clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= |q_pair_valid;
  end

  always @(posedge sampler_clk) begin
    beat_min <= (!q_pair_valid[0] | (q_pair_valid[1] & (q_min23 < q_min01))) ? q_min23 : q_min01;
    beat_max <= (!q_pair_valid[0] | (q_pair_valid[1] & (q_max23 > q_max01))) ? q_max23 : q_max01;
  end

  always @(posedge sampler_clk) begin
    if (restart)
      sample_count <= 32'd0;
    else
      sample_count <= sample_count + {29'd0, p_lane_count};
  end

  always @(posedge sampler_clk) begin
    if (restart) begin
      sample_min <= 32'd0;
      sample_max <= 32'd0;
    end else if (beat_valid) begin
      if (!sample_filled | (beat_min < sample_min))
        sample_min <= beat_min;
      if (!sample_filled | (beat_max > sample_max))
        sample_max <= beat_max;
    end
  end

  always @(posedge sampler_clk) begin
    if (restart)
      sample_filled <= 1'b0;
    else if (beat_valid)
      sample_filled <= 1'b1;
  end

  // VOTES

  // Vote 0 counts blocks key[31:11] and vote 1 blocks (key + 1024)[31:11]
  reg [20:0] candidate0;
  reg [20:0] candidate0_above;
  reg [31:0] vote_count0;
  reg [20:0] candidate1;
  reg [31:0] vote_count1;

  // count[31:3] all zeros or all ones, kept with the counts so that the chain needs no wide compare
  reg [1:0]  upper_zero;
  reg [1:0]  upper_ones;

  // lane flags against the candidates before the beat
  wire [3:0] q_key10 = {q_low[43], q_low[32], q_low[21], q_low[10]};
  wire [3:0] old0_same;
  wire [3:0] old0_up;
  wire [3:0] old0_down;
  wire [3:0] old1_block;
  wire [3:0] old1_above;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_old
      assign old0_same[i] = q_block[21*i +: 21] == candidate0;
      assign old0_up[i] = q_block[21*i +: 21] == candidate0_above;
      assign old0_down[i] = q_above[21*i +: 21] == candidate0;
      assign old1_block[i] = q_block[21*i +: 21] == candidate1;
      assign old1_above[i] = q_above[21*i +: 21] == candidate1;
    end
  endgenerate

  // Key i is in the block of a vote 1 candidate held by lane j when block_i + key10_i == block_j + key10_j
  wire [5:0] pair_match1;

  generate
    for (i = 0; i < 6; i = i + 1) begin : g_pair
      localparam LATER = (i == 0) ? 1 : (i < 3) ? 2 : 3;
      localparam EARLIER = i - LATER * (LATER - 1) / 2;
      wire earlier_bit = q_key10[EARLIER];
      wire later_bit = q_key10[LATER];

      assign pair_match1[i] = (earlier_bit == later_bit) ? q_pair_same[i] : earlier_bit ? q_pair_up[i] : q_pair_down[i];
    end
  endgenerate

  wire [3:0] old1_match = (q_key10 & old1_above) | (~q_key10 & old1_block);

  // Both votes run the same chain over the lanes in order
  wire [7:0]  chain_match_old = {old1_match, old0_same};
  wire [11:0] chain_pair_match = {pair_match1, q_pair_same};
  wire [63:0] chain_count_in = {vote_count1, vote_count0};
  wire [63:0] chain_count_out;
  wire [1:0]  chain_upper_zero;
  wire [1:0]  chain_upper_ones;
  wire [1:0]  chain_changed;
  wire [3:0]  chain_last;

  genvar v;
  generate
    for (v = 0; v < 2; v = v + 1) begin : g_vote
      wire [3:0]  match_old = chain_match_old[4*v +: 4];
      wire [5:0]  pair_match = chain_pair_match[6*v +: 6];
      wire [31:0] count_old = chain_count_in[32*v +: 32];

      wire [28:0] upper_old = count_old[31:3];
      wire [2:0]  low_old = count_old[2:0];

      // count_hits[r]: the old count plus r - 4 is zero
      // count_full[r]: the old count plus r - 4 is 2^32 - 1, where the count saturates
      wire [8:0] count_hits;
      wire [8:0] count_full;

      genvar r;
      for (r = 0; r < 9; r = r + 1) begin : g_hit
        localparam integer LOW = 4 - r;
        localparam integer TOP = 11 - r;

        if (r <= 4) begin : g_low
          assign count_hits[r] = upper_zero[v] & (low_old == LOW[2:0]);
          assign count_full[r] = (r == 4) & upper_ones[v] & (low_old == 3'd7);
        end else begin : g_high
          assign count_hits[r] = 1'b0;
          assign count_full[r] = upper_ones[v] & (low_old == TOP[2:0]);
        end
      end

      // The count is the old count plus the run until a lane takes the candidate over, and the run
      // after that. The run is kept one-hot at position run + 4 so that each lane only shifts it.
      reg       from_old;
      reg [3:0] current;
      reg [8:0] level;
      reg       match;
      reg       empty;
      reg       changed;
      reg [1:0] last;
      integer   lane;
      integer   earlier;

      always @* begin
        from_old = 1'b1;
        current = 4'd0;
        level = 9'b000010000;
        changed = 1'b0;
        last = 2'd0;
        match = 1'b0;
        empty = 1'b0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
          if (q_present[lane]) begin
            match = from_old & match_old[lane];
            for (earlier = 0; earlier < lane; earlier = earlier + 1) begin
              match = match | (current[earlier] & pair_match[lane*(lane-1)/2 + earlier]);
            end
            empty = from_old ? |(level & count_hits) : level[4];
            if (empty) begin
              if (!match) begin
                changed = 1'b1;
                last = lane[1:0];
              end
              from_old = 1'b0;
              current = 4'd1 << lane;
              level = 9'b000100000;
            end else if (match) begin
              if (!(from_old & |(level & count_full)))
                level = {level[7:0], 1'b0};
            end else begin
              level = {1'b0, level[8:1]};
            end
          end
        end
      end

      // The run arrives late, so the old count plus -4 to 4 is prepared from the low bits and from
      // the upper bits and their neighbours, and the run only selects
      reg [2:0] low_new;
      reg       borrow;
      reg       carry;
      integer   step;

      always @* begin
        low_new = 3'd0;
        borrow = 1'b0;
        carry = 1'b0;
        for (step = 0; step < 9; step = step + 1) begin
          low_new = low_new | ({3{level[step]}} & (low_old + step[2:0] - 3'd4));
          borrow = borrow | (level[step] & ({2'b00, low_old} + step[4:0] < 5'd4));
          carry = carry | (level[step] & ({2'b00, low_old} + step[4:0] >= 5'd12));
        end
      end

      wire [28:0] upper_above = upper_old + 29'd1;
      wire [28:0] upper_below = upper_old - 29'd1;
      wire        above_ones = upper_old == 29'h1FFFFFFE;
      wire        below_zero = upper_old == 29'd1;
      wire [28:0] upper_new = borrow ? upper_below : carry ? upper_above : upper_old;
      wire        zero_new = borrow ? below_zero : carry ? upper_ones[v] : upper_zero[v];
      wire        ones_new = borrow ? upper_zero[v] : carry ? above_ones : upper_ones[v];
      wire [2:0]  new_count = {level[8], level[7] | level[6], level[7] | level[5]};

      assign chain_count_out[32*v +: 32] = from_old ? {upper_new, low_new} : {29'd0, new_count};
      assign chain_upper_zero[v] = !from_old | zero_new;
      assign chain_upper_ones[v] = from_old & ones_new;
      assign chain_changed[v] = changed;
      assign chain_last[2*v +: 2] = last;
    end
  endgenerate

  wire [1:0]  last0 = chain_last[1:0];
  wire [1:0]  last1 = chain_last[3:2];
  wire [20:0] last0_block = q_block[21*last0 +: 21];
  wire [20:0] last0_above = q_above[21*last0 +: 21];
  wire [20:0] last1_block = q_key10[last1] ? q_above[21*last1 +: 21] : q_block[21*last1 +: 21];

  always @(posedge sampler_clk) begin
    if (restart) begin
      candidate0 <= 21'd0;
      candidate0_above <= 21'd1;
      vote_count0 <= 32'd0;
      candidate1 <= 21'd0;
      vote_count1 <= 32'd0;
      upper_zero <= 2'b11;
      upper_ones <= 2'b00;
    end else begin
      vote_count0 <= chain_count_out[31:0];
      vote_count1 <= chain_count_out[63:32];
      upper_zero <= chain_upper_zero;
      upper_ones <= chain_upper_ones;
      if (chain_changed[0]) begin
        candidate0 <= last0_block;
        candidate0_above <= last0_above;
      end
      if (chain_changed[1])
        candidate1 <= last1_block;
    end
  end

  // STAGE H: FLAGS FOR THE WINDOW

  reg [3:0]  h_present;
  reg [43:0] h_low;
  reg [5:0]  h_pair_same;
  reg [5:0]  h_pair_up;
  reg [5:0]  h_pair_down;
  reg [3:0]  h_old0_same;
  reg [3:0]  h_old0_up;
  reg [3:0]  h_old0_down;
  reg [3:0]  h_old1_block;
  reg [3:0]  h_old1_above;
  reg [1:0]  h_clear;
  reg [3:0]  h_first;

  always @(posedge sampler_clk) begin
    if (reset) begin
      h_present <= 4'd0;
      h_clear <= 2'd0;
    end else begin
      h_present <= q_present;
      h_clear <= chain_changed;
    end
  end

  always @(posedge sampler_clk) begin
    h_low <= q_low;
    h_pair_same <= q_pair_same;
    h_pair_up <= q_pair_up;
    h_pair_down <= q_pair_down;
    h_old0_same <= old0_same;
    h_old0_up <= old0_up;
    h_old0_down <= old0_down;
    h_old1_block <= old1_block;
    h_old1_above <= old1_above;
    h_first <= chain_last;
  end

  // A changed candidate is the block of the last lane that changed it. Lanes before that lane went
  // into the cleared window, and the lanes from it on are tested against the new candidate.
  wire [3:0]  h_key10 = {h_low[43], h_low[32], h_low[21], h_low[10]};
  wire [7:0]  h_counted;
  wire [95:0] h_offset;

  generate
    for (v = 0; v < 2; v = v + 1) begin : g_window
      wire [1:0] first = h_first[2*v +: 2];

      for (i = 0; i < 4; i = i + 1) begin : g_lane
        // block distance from the first lane: same, one up, one down
        wire same;
        wire up;
        wire down;

        if (i == 0) begin : g_first
          assign same = 1'b1;
          assign up = 1'b0;
          assign down = 1'b0;
        end else begin : g_later
          wire [5:0] row_same = h_pair_same >> (i*(i-1)/2);
          wire [5:0] row_up = h_pair_up >> (i*(i-1)/2);
          wire [5:0] row_down = h_pair_down >> (i*(i-1)/2);

          assign same = (first == i) | row_same[{1'b0, first}];
          assign up = (first != i) & row_up[{1'b0, first}];
          assign down = (first != i) & row_down[{1'b0, first}];
        end

        wire after = !h_clear[v] | (i >= first);
        wire in_window;
        wire upper;

        if (v == 0) begin : g_vote0
          wire key10 = h_key10[i];
          // window of vote 0 starts 1,024 keys below block c: offset = key + 1024 - 2048 * c
          wire new_in_window = same | (up & !key10) | (down & key10);
          wire new_upper = (up & !key10) | (same & key10);
          wire old_in_window = h_old0_same[i] | (h_old0_up[i] & !key10) | (h_old0_down[i] & key10);
          wire old_upper = (h_old0_up[i] & !key10) | (h_old0_same[i] & key10);

          assign in_window = h_clear[v] ? new_in_window : old_in_window;
          assign upper = h_clear[v] ? new_upper : old_upper;
          assign h_offset[12*i +: 12] = {upper, !key10, h_low[11*i +: 10]};
        end else begin : g_vote1
          wire first_key10 = h_key10[first];
          // window of vote 1 starts 2,048 keys below block c: offset = key + 2048 - 2048 * c
          wire new_in_window = first_key10 ? (up | same) : (same | down);
          wire new_upper = first_key10 ? up : same;
          wire old_in_window = h_old1_block[i] | h_old1_above[i];
          wire old_upper = h_old1_block[i];

          assign in_window = h_clear[v] ? new_in_window : old_in_window;
          assign upper = h_clear[v] ? new_upper : old_upper;
          assign h_offset[48 + 12*i +: 12] = {upper, h_low[11*i +: 11]};
        end

        assign h_counted[4*v + i] = h_present[i] & after & in_window;
      end
    end
  endgenerate

  // STAGE M: HISTOGRAMS

  reg [7:0]  m_counted;
  reg [95:0] m_offset;
  reg [1:0]  m_clear;

  always @(posedge sampler_clk) begin
    if (reset) begin
      m_counted <= 8'd0;
      m_clear <= 2'd0;
    end else begin
      m_counted <= h_counted;
      m_clear <= h_clear;
    end
  end

  always @(posedge sampler_clk) begin
    m_offset <= h_offset;
  end

  wire [2047:0] histogram;
  wire          rotate = (decide_step >= 7'd1) & (decide_step <= 7'd64);

  generate
    for (v = 0; v < 2; v = v + 1) begin : g_histogram
      // bucket of each counted lane, decoded in two halves
      wire [31:0] upper_hot;
      wire [31:0] lower_hot;

      for (i = 0; i < 4; i = i + 1) begin : g_decode
        wire [5:0] bucket = m_offset[48*v + 12*i + 6 +: 6];

        assign upper_hot[8*i +: 8] = {8{m_counted[4*v + i]}} & (8'd1 << bucket[5:3]);
        assign lower_hot[8*i +: 8] = 8'd1 << bucket[2:0];
      end

      genvar b;
      for (b = 0; b < 64; b = b + 1) begin : g_bucket
        wire [3:0] hit;

        for (i = 0; i < 4; i = i + 1) begin : g_hit
          assign hit[i] = upper_hot[8*i + b/8] & lower_hot[8*i + b%8];
        end

        reg  [15:0] bucket_count;
        wire [2:0]  hits = {2'b00, hit[0]} + {2'b00, hit[1]} + {2'b00, hit[2]} + {2'b00, hit[3]};
        wire [15:0] kept = m_clear[v] ? 16'd0 : bucket_count;
        wire [16:0] total = {1'b0, kept} + {14'd0, hits};

        // DECIDE walks the histogram by rotating it one bucket a cycle
        always @(posedge sampler_clk) begin
          if (restart)
            bucket_count <= 16'd0;
          else if (rotate)
            bucket_count <= histogram[1024*v + 16*((b+1)%64) +: 16];
          else
            bucket_count <= total[16] ? 16'hFFFF : total[15:0];
        end

        assign histogram[1024*v + 16*b +: 16] = bucket_count;
      end
    end
  endgenerate

  // lane pairs of window offsets
  reg [3:0]  n_valid;
  reg [47:0] n_low;
  reg [47:0] n_high;
  reg [1:0]  n_clear;

  generate
    for (v = 0; v < 2; v = v + 1) begin : g_window_pair
      wire [3:0]  counted = m_counted[4*v +: 4];
      wire [11:0] offset0 = m_offset[48*v +: 12];
      wire [11:0] offset1 = m_offset[48*v + 12 +: 12];
      wire [11:0] offset2 = m_offset[48*v + 24 +: 12];
      wire [11:0] offset3 = m_offset[48*v + 36 +: 12];
      wire low_pick1 = !counted[0] | (counted[1] & (offset1 < offset0));
      wire high_pick1 = !counted[0] | (counted[1] & (offset1 > offset0));
      wire low_pick3 = !counted[2] | (counted[3] & (offset3 < offset2));
      wire high_pick3 = !counted[2] | (counted[3] & (offset3 > offset2));

      always @(posedge sampler_clk) begin
        if (reset)
          n_valid[2*v +: 2] <= 2'd0;
        else
          n_valid[2*v +: 2] <= {|counted[3:2], |counted[1:0]};
      end

      always @(posedge sampler_clk) begin
        n_low[24*v +: 12] <= low_pick1 ? offset1 : offset0;
        n_high[24*v +: 12] <= high_pick1 ? offset1 : offset0;
        n_low[24*v + 12 +: 12] <= low_pick3 ? offset3 : offset2;
        n_high[24*v + 12 +: 12] <= high_pick3 ? offset3 : offset2;
      end
    end
  endgenerate

  always @(posedge sampler_clk) begin
    if (reset)
      n_clear <= 2'd0;
    else
      n_clear <= m_clear;
  end

  // STAGE N: WINDOW MINIMUM AND MAXIMUM

  reg [1:0]  window_filled;
  reg [23:0] window_low;
  reg [23:0] window_high;

  generate
    for (v = 0; v < 2; v = v + 1) begin : g_window_range
      wire [1:0]  valid = n_valid[2*v +: 2];
      wire [11:0] low01 = n_low[24*v +: 12];
      wire [11:0] low23 = n_low[24*v + 12 +: 12];
      wire [11:0] high01 = n_high[24*v +: 12];
      wire [11:0] high23 = n_high[24*v + 12 +: 12];
      wire [11:0] low_beat = (!valid[0] | (valid[1] & (low23 < low01))) ? low23 : low01;
      wire [11:0] high_beat = (!valid[0] | (valid[1] & (high23 > high01))) ? high23 : high01;
      wire        filled = window_filled[v] & !n_clear[v];

      always @(posedge sampler_clk) begin
        if (restart)
          window_filled[v] <= 1'b0;
        else if (n_clear[v] | (|valid))
          window_filled[v] <= |valid;
      end

      always @(posedge sampler_clk) begin
        if (restart) begin
          window_low[12*v +: 12] <= 12'd0;
          window_high[12*v +: 12] <= 12'd0;
        end else if (|valid) begin
          if (!filled | (low_beat < window_low[12*v +: 12]))
            window_low[12*v +: 12] <= low_beat;
          if (!filled | (high_beat > window_high[12*v +: 12]))
            window_high[12*v +: 12] <= high_beat;
        end
      end
    end
  endgenerate

  // DECIDE

  wire early_busy = (|p_present) | (|q_present) | beat_valid | (|h_present);
  wire late_busy = (|m_counted) | (|m_clear) | (|n_valid) | (|n_clear);
  wire pipeline_busy = early_busy | late_busy;

  always @(posedge sampler_clk) begin
    if (reset)
      decide_pending <= 1'b0;
    else if (decide_start)
      decide_pending <= 1'b1;
    else if (!pipeline_busy)
      decide_pending <= 1'b0;
  end

  wire decide_begin = decide_pending & !pipeline_busy;

  // Steps 1 to 64 rotate the histograms once round; each step's buckets are used one step later
  always @(posedge sampler_clk) begin
    if (reset)
      decide_step <= 7'd0;
    else if (decide_begin)
      decide_step <= 7'd1;
    else if (decide_step == 7'd68)
      decide_step <= 7'd0;
    else if (decide_step != 7'd0)
      decide_step <= decide_step + 7'd1;
  end

  // chosen vote, vote 0 on a tie
  reg        vote;
  reg [20:0] chosen_block;
  reg        chosen_filled;
  reg [11:0] chosen_low;
  reg [11:0] chosen_high;
  reg [31:0] window_start;

  wire later_vote = vote_count1 > vote_count0;

  always @(posedge sampler_clk) begin
    if (decide_begin) begin
      vote <= later_vote;
      chosen_block <= later_vote ? candidate1 : candidate0;
      chosen_filled <= later_vote ? window_filled[1] : window_filled[0];
      chosen_low <= later_vote ? window_low[23:12] : window_low[11:0];
      chosen_high <= later_vote ? window_high[23:12] : window_high[11:0];
    end
  end

  // The window starts 1,024 keys below the block of vote 0 and 2,048 keys below that of vote 1
  always @(posedge sampler_clk) begin
    if (decide_step == 7'd1)
      window_start <= {chosen_block - 21'd1, vote ? 11'd0 : 11'd1024};
  end

  // Bucket 0 enters the run total and bucket 48 leaves it. Buckets 48 to 63 are the run being recorded.
  wire [15:0] run_filled;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_run
      assign run_filled[i] = vote ? (|histogram[1024 + 16*(48+i) +: 16]) : (|histogram[16*(48+i) +: 16]);
    end
  endgenerate

  wire [15:0] first_bucket = vote ? histogram[1024 +: 16] : histogram[0 +: 16];
  wire [15:0] leaving_bucket = vote ? histogram[1024 + 16*48 +: 16] : histogram[16*48 +: 16];

  reg [15:0] entering;
  reg [16:0] change;
  reg [15:0] run_nonempty;

  always @(posedge sampler_clk) begin
    entering <= first_bucket;
    change <= {1'b0, first_bucket} - {1'b0, leaving_bucket};
    run_nonempty <= run_filled;
  end

  // first non-empty bucket of the run
  reg [3:0] run_first;
  integer   scan;

  always @* begin
    run_first = 4'd0;
    for (scan = 15; scan >= 0; scan = scan - 1) begin
      if (run_nonempty[scan])
        run_first = scan[3:0];
    end
  end

  // run total, densest run and the share of the sample
  reg [19:0] run_total;
  reg [19:0] best_total;
  reg [5:0]  best_first;
  reg [39:0] share_product;
  reg [7:0]  share_bits;

  wire accumulate = (decide_step >= 7'd2) & (decide_step <= 7'd17);
  wire multiply = (decide_step >= 7'd1) & (decide_step <= 7'd8);
  wire slide = (decide_step >= 7'd18) & (decide_step <= 7'd65);
  wire record = (decide_step >= 7'd18) & (decide_step <= 7'd66);
  wire [5:0] position = decide_step[5:0] - 6'd18;

  always @(posedge sampler_clk) begin
    if (decide_begin)
      run_total <= 20'd0;
    else if (accumulate)
      run_total <= run_total + {4'd0, entering};
    else if (slide)
      run_total <= run_total + {{3{change[16]}}, change};
  end

  // Strictly larger totals win, so the lowest position wins a tie
  always @(posedge sampler_clk) begin
    if (record & ((position == 6'd0) | (run_total > best_total))) begin
      best_total <= run_total;
      best_first <= position + {2'b00, run_first};
    end
  end

  always @(posedge sampler_clk) begin
    if (decide_begin) begin
      share_product <= 40'd0;
      share_bits <= share;
    end else if (multiply) begin
      share_product <= {share_product[38:0], 1'b0} + (share_bits[7] ? {8'd0, sample_count} : 40'd0);
      share_bits <= {share_bits[6:0], 1'b0};
    end
  end

  // RESULT

  reg        exact;
  reg        dense;
  reg [31:0] exact_base;
  reg [31:0] run_base;

  wire [11:0] chosen_span = chosen_high - chosen_low;

  always @(posedge sampler_clk) begin
    if (decide_step == 7'd67) begin
      exact <= chosen_filled & (chosen_span < 12'd1024);
      dense <= {12'd0, best_total, 8'd0} >= share_product;
      exact_base <= window_start + {20'd0, chosen_low};
      run_base <= window_start + {20'd0, best_first, 6'd0};
    end
  end

  wire hash_result = (sample_count == 32'd0) | !(exact | dense);

  always @(posedge sampler_clk) begin
    if (reset) begin
      decide_done <= 1'b0;
      decided_hash_only <= 1'b0;
      decided_base <= 32'd0;
    end else begin
      decide_done <= decide_step == 7'd68;
      if (decide_step == 7'd68) begin
        decided_hash_only <= hash_result;
        decided_base <= hash_result ? 32'd0 : exact ? exact_base : run_base;
      end
    end
  end

endmodule
