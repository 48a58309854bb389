// Overflow bank that holds outlier groups in 128 hashed slots and a four-entry stash.
module gbu_overflow_bank (
  input         clk,
  input         reset,
  input         test_enable,
  input         agg_max,
  input         update_valid,
  input  [31:0] update_key,
  input  [5:0]  update_pair,
  input  [63:0] update_sum,
  input  [2:0]  update_count,
  input  [31:0] update_minmax,
  input         clear_valid,
  input  [6:0]  clear_row,
  input         drain_read,
  input  [7:0]  drain_index,
  output        drain_entry_valid,
  output [31:0] drain_key,
  output [31:0] drain_count,
  output [63:0] drain_sum,
  output [31:0] drain_minmax,
  output        busy,
  output reg    drop,
  output [2:0]  drop_count
);

  // ISSUE

  // Even pair q sits in key row q/2, so home pair p reads row p/2 + p[0]
  wire [4:0] issue_key_row = update_pair[5:1] + {4'd0, update_pair[0]};
  wire       key_read_enable = update_valid | drain_read;
  wire [6:0] key_read_address = drain_read ? {2'b00, drain_index[6:2]} : {2'b00, issue_key_row};

  reg        probe_valid;
  reg [31:0] probe_key;
  reg        home_odd;
  reg [4:0]  odd_index;
  reg [63:0] probe_sum;
  reg [2:0]  probe_count;
  reg [31:0] probe_minmax;

  always @(posedge clk) begin
    if (reset)
      probe_valid <= 1'b0;
    else
      probe_valid <= update_valid;
  end

  // The probe fields matter only under probe_valid, and odd_index also in the cycle after a drain read
  wire probe_clk;

  gbu_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (update_valid | drain_read | reset),
    .test_enable (test_enable),
    .gated_clk   (probe_clk)
  );

  // A drain read takes the odd pair select, so that one key mux serves the probe and the drain
  // The pair index launches the key-gate enables and takes useful skew on the free clock
  always @(posedge clk) begin
    home_odd <= update_pair[0];
    odd_index <= drain_read ? drain_index[6:2] : update_pair[5:1];
  end

  always @(posedge probe_clk) begin
    probe_key <= update_key;
    probe_sum <= update_sum;
    probe_count <= update_count;
    probe_minmax <= update_minmax;
  end

  // WINDOW

  // The window is pairs p and p+1. One is even (keys in macro K) and one is odd (keys in flops).
  wire [4:0] even_index = odd_index + {4'd0, home_odd};

  reg  [127:0] slot_valid;
  wire [127:0] slot_set;
  wire [1023:0] odd_key_low_all;
  wire [1023:0] odd_key_high_all;

  wire valid_even_low = slot_valid[{even_index, 2'b00}];
  wire valid_even_high = slot_valid[{even_index, 2'b01}];
  wire valid_odd_low = slot_valid[{odd_index, 2'b10}];
  wire valid_odd_high = slot_valid[{odd_index, 2'b11}];

  wire [31:0] odd_key_low = odd_key_low_all[{odd_index, 5'd0} +: 32];
  wire [31:0] odd_key_high = odd_key_high_all[{odd_index, 5'd0} +: 32];

  // key row forwarding
  wire [63:0] key_read_data;

  reg        key_forward_valid;
  reg [4:0]  key_forward_row;
  reg [63:0] key_forward_data;

  wire        key_forward_match = key_forward_valid & (key_forward_row == even_index);
  wire [63:0] even_keys = key_forward_match ? key_forward_data : key_read_data;

  // Both key sources are compared and the forward select picks the result, to keep the mux off the macro path
  wire match_forward_low = key_forward_data[31:0] == probe_key;
  wire match_forward_high = key_forward_data[63:32] == probe_key;
  wire match_read_low = key_read_data[31:0] == probe_key;
  wire match_read_high = key_read_data[63:32] == probe_key;
  wire match_even_low = key_forward_match ? match_forward_low : match_read_low;
  wire match_even_high = key_forward_match ? match_forward_high : match_read_high;

  // hits
  wire hit_even_low = valid_even_low & match_even_low;
  wire hit_even_high = valid_even_high & match_even_high;
  wire hit_odd_low = valid_odd_low & (odd_key_low == probe_key);
  wire hit_odd_high = valid_odd_high & (odd_key_high == probe_key);
  wire window_hit = hit_even_low | hit_even_high | hit_odd_low | hit_odd_high;

  // first free slot in probe order, from flops
  wire even_full = valid_even_low & valid_even_high;
  wire odd_full = valid_odd_low & valid_odd_high;
  wire window_full = even_full & odd_full;
  wire even_turn = probe_valid & (~home_odd | odd_full);
  wire odd_turn = probe_valid & (home_odd | even_full);
  wire first_even_low = even_turn & ~valid_even_low;
  wire first_even_high = even_turn & valid_even_low & ~valid_even_high;
  wire first_odd_low = odd_turn & ~valid_odd_low;
  wire first_odd_high = odd_turn & valid_odd_low & ~valid_odd_high;

  // STASH SEARCH

  reg  [3:0]   stash_valid;
  wire [127:0] stash_key_all;
  wire [255:0] stash_sum_all;
  wire [127:0] stash_count_all;
  wire [127:0] stash_minmax_all;
  wire [3:0]   stash_hit;

  // lowest free entry
  wire [3:0] stash_free = ~stash_valid;
  wire [3:0] stash_first_free = stash_free & (~stash_free + 4'd1);
  wire       stash_full = &stash_valid;

  // DECISION

  // A key is never in two places, so the hits need no priority among themselves
  wire found = window_hit | (|stash_hit);
  wire claim_even_low = first_even_low & ~found;
  wire claim_even_high = first_even_high & ~found;
  wire claim_odd_low = first_odd_low & ~found;
  wire claim_odd_high = first_odd_high & ~found;
  wire stash_turn = probe_valid & window_full & ~found;
  wire [3:0] claim_stash = stash_first_free & {4{stash_turn}};
  wire drop_now = stash_turn & stash_full;

  wire select_even_low = hit_even_low | claim_even_low;
  wire select_even_high = hit_even_high | claim_even_high;
  wire select_odd_low = hit_odd_low | claim_odd_low;
  wire select_odd_high = hit_odd_high | claim_odd_high;
  wire select_odd = select_odd_low | select_odd_high;
  wire select_high = select_even_high | select_odd_high;
  wire select_window = select_even_low | select_even_high | select_odd;

  wire [6:0] target_slot = {select_odd ? odd_index : even_index, select_odd, select_high};

  // KEY WRITE

  // A claim rewrites the whole row, keeping the other key. Without a probe the row data is zero for the clear.
  reg       zero_key_valid;
  reg       zero_entry_valid;
  reg [6:0] zero_row;

  wire [63:0] kept_keys = even_keys & {64{probe_valid}};
  wire [31:0] key_write_low = claim_even_low ? probe_key : kept_keys[31:0];
  wire [31:0] key_write_high = claim_even_high ? probe_key : kept_keys[63:32];
  wire [63:0] key_write_data = {key_write_high, key_write_low};
  wire        key_write_claim = claim_even_low | claim_even_high;
  wire        key_write_enable = key_write_claim | zero_key_valid;
  wire [6:0]  key_write_address = probe_valid ? {2'b00, even_index} : zero_row;

  wire key_forward_clk;

  gbu_clock_gate u_key_forward_gate (
    .clk         (clk),
    .enable      (probe_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (key_forward_clk)
  );

  always @(posedge clk) begin
    if (reset)
      key_forward_valid <= 1'b0;
    else
      key_forward_valid <= key_write_claim;
  end

  always @(posedge key_forward_clk) begin
    key_forward_row <= even_index;
    key_forward_data <= key_write_data;
  end

  // SLOT STATE

  reg       drained;
  reg [7:0] drained_index;

  wire [31:0]  even_decode = 32'd1 << even_index;
  wire [31:0]  odd_decode = 32'd1 << odd_index;
  wire         slot_drained = drained & ~drained_index[7];
  wire [127:0] slot_clear = {128{slot_drained}} & (128'd1 << drained_index[6:0]);

  genvar pair_index;
  generate
    for (pair_index = 0; pair_index < 32; pair_index = pair_index + 1) begin : g_pair
      wire       low_clk;
      wire       high_clk;
      reg [31:0] odd_low;
      reg [31:0] odd_high;

      assign slot_set[4 * pair_index] = even_decode[pair_index] & claim_even_low;
      assign slot_set[4 * pair_index + 1] = even_decode[pair_index] & claim_even_high;
      assign slot_set[4 * pair_index + 2] = odd_decode[pair_index] & claim_odd_low;
      assign slot_set[4 * pair_index + 3] = odd_decode[pair_index] & claim_odd_high;

      // odd-pair keys
      gbu_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (slot_set[4 * pair_index + 2] | reset),
        .test_enable (test_enable),
        .gated_clk   (low_clk)
      );

      gbu_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (slot_set[4 * pair_index + 3] | reset),
        .test_enable (test_enable),
        .gated_clk   (high_clk)
      );

      always @(posedge low_clk) begin
        odd_low <= probe_key;
      end

      always @(posedge high_clk) begin
        odd_high <= probe_key;
      end

      assign odd_key_low_all[32 * pair_index +: 32] = odd_low;
      assign odd_key_high_all[32 * pair_index +: 32] = odd_high;
    end
  endgenerate

  // Slots and stash entries are claimed only by a probe and freed only behind a drain read
  wire table_clk;

  gbu_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (probe_valid | drained | reset),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always @(posedge table_clk) begin
    if (reset)
      slot_valid <= 128'd0;
    else
      slot_valid <= (slot_valid & ~slot_clear) | slot_set;
  end

  // ACCUMULATE

  reg        acc_valid;
  reg        acc_window;
  reg        acc_new;
  reg [3:0]  acc_stash;
  reg [6:0]  acc_slot;
  reg [63:0] acc_sum;
  reg [2:0]  acc_count;
  reg [31:0] acc_minmax;

  always @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      acc_valid <= probe_valid & ~drop_now;
      drop <= drop_now;
    end
  end

  // The accumulate fields matter only under acc_valid
  wire acc_clk;

  gbu_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (probe_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always @(posedge acc_clk) begin
    acc_window <= select_window;
    acc_new <= ~found;
    acc_stash <= stash_hit | claim_stash;
    acc_slot <= target_slot;
  end

  always @(posedge acc_clk) begin
    acc_sum <= probe_sum;
    acc_count <= probe_count;
    acc_minmax <= probe_minmax;
  end

  wire [63:0] sum_read_data;
  wire [63:0] count_read_data;

  reg        forward_valid;
  reg [6:0]  forward_slot;
  reg [63:0] forward_sum;
  reg [31:0] forward_count;
  reg [31:0] forward_minmax;

  // A new slot or stash entry starts from empty, so every select is low for it
  wire       window_write = acc_valid & acc_window;
  wire       forward_match = forward_valid & (forward_slot == acc_slot);
  wire       use_old = acc_valid & ~acc_new;
  wire       use_forward = use_old & acc_window & forward_match;
  wire       use_read = use_old & acc_window & ~forward_match;
  wire [3:0] use_stash = acc_stash & {4{use_old}};

  reg [63:0] stash_old_sum;
  reg [31:0] stash_old_count;
  reg [31:0] stash_old_minmax;
  integer entry;

  always @(*) begin
    stash_old_sum = 64'd0;
    stash_old_count = 32'd0;
    stash_old_minmax = 32'd0;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      stash_old_sum = stash_old_sum | ({64{use_stash[entry]}} & stash_sum_all[64 * entry +: 64]);
      stash_old_count = stash_old_count | ({32{use_stash[entry]}} & stash_count_all[32 * entry +: 32]);
      stash_old_minmax = stash_old_minmax | ({32{use_stash[entry]}} & stash_minmax_all[32 * entry +: 32]);
    end
  end

  // With no update every select is low and the payload is masked, so a clear writes zeros
  wire [63:0] old_sum = ({64{use_forward}} & forward_sum) | ({64{use_read}} & sum_read_data) | stash_old_sum;
  wire [31:0] old_count = ({32{use_forward}} & forward_count) | ({32{use_read}} & count_read_data[63:32]) | stash_old_count;
  wire [31:0] old_minmax = ({32{use_forward}} & forward_minmax) | ({32{use_read}} & count_read_data[31:0]) | stash_old_minmax;

  wire [63:0] add_sum = acc_sum & {64{acc_valid}};
  wire [2:0]  add_count = acc_count & {3{acc_valid}};
  wire [31:0] add_minmax = acc_minmax & {32{acc_valid}};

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

  // ENTRY WRITE

  wire       write_valid = acc_valid;
  wire       entry_write_enable = window_write | zero_entry_valid;
  wire [6:0] entry_write_address = acc_valid ? acc_slot : zero_row;
  wire       entry_read_enable = probe_valid | drain_read;
  wire [6:0] entry_read_address = probe_valid ? target_slot : drain_index[6:0];

  wire forward_clk;

  gbu_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (window_write | reset),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  always @(posedge clk) begin
    if (reset)
      forward_valid <= 1'b0;
    else
      forward_valid <= window_write;
  end

  always @(posedge forward_clk) begin
    forward_slot <= acc_slot;
    forward_sum <= new_sum;
    forward_count <= new_count;
    forward_minmax <= new_minmax;
  end

  // STASH

  wire       stash_drained = drained & drained_index[7];
  wire [3:0] stash_clear = {4{stash_drained}} & (4'd1 << drained_index[1:0]);
  wire [3:0] stash_write = acc_stash & {4{write_valid}};

  always @(posedge table_clk) begin
    if (reset)
      stash_valid <= 4'd0;
    else
      stash_valid <= (stash_valid & ~stash_clear) | claim_stash;
  end

  genvar stash_index;
  generate
    for (stash_index = 0; stash_index < 4; stash_index = stash_index + 1) begin : g_stash
      wire       key_clk;
      wire       entry_clk;
      reg [31:0] key;
      reg [63:0] sum;
      reg [31:0] count;
      reg [31:0] minmax;

      // The key is written by the probe and the aggregate one edge later
      gbu_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (claim_stash[stash_index] | reset),
        .test_enable (test_enable),
        .gated_clk   (key_clk)
      );

      gbu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (stash_write[stash_index] | reset),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge key_clk) begin
        key <= probe_key;
      end

      always @(posedge entry_clk) begin
        sum <= new_sum;
        count <= new_count;
        minmax <= new_minmax;
      end

      assign stash_hit[stash_index] = stash_valid[stash_index] & (key == probe_key);
      assign stash_key_all[32 * stash_index +: 32] = key;
      assign stash_sum_all[64 * stash_index +: 64] = sum;
      assign stash_count_all[32 * stash_index +: 32] = count;
      assign stash_minmax_all[32 * stash_index +: 32] = minmax;
    end
  endgenerate

  // CLEAR AND DRAIN

  // The init sweep writes zeros to K, S and C. A drained slot has S and C cleared one edge after its read.
  always @(posedge clk) begin
    if (reset) begin
      zero_key_valid <= 1'b0;
      zero_entry_valid <= 1'b0;
      drained <= 1'b0;
    end else begin
      zero_key_valid <= clear_valid;
      zero_entry_valid <= clear_valid | (drain_read & ~drain_index[7]);
      drained <= drain_read;
    end
  end

  wire zero_clk;

  gbu_clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (clear_valid | drain_read | reset),
    .test_enable (test_enable),
    .gated_clk   (zero_clk)
  );

  always @(posedge zero_clk) begin
    zero_row <= drain_read ? drain_index[6:0] : clear_row;
  end

  always @(posedge zero_clk) begin
    if (drain_read)
      drained_index <= drain_index;
  end

  // MACROS

  gbu_sram_128x64 u_sram_key (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (key_read_enable),
    .read_address  (key_read_address),
    .read_data     (key_read_data),
    .write_enable  (key_write_enable),
    .write_address (key_write_address),
    .write_data    (key_write_data)
  );

  gbu_sram_128x64 u_sram_sum (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (entry_read_enable),
    .read_address  (entry_read_address),
    .read_data     (sum_read_data),
    .write_enable  (entry_write_enable),
    .write_address (entry_write_address),
    .write_data    (new_sum)
  );

  gbu_sram_128x64 u_sram_count (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (entry_read_enable),
    .read_address  (entry_read_address),
    .read_data     (count_read_data),
    .write_enable  (entry_write_enable),
    .write_address (entry_write_address),
    .write_data    ({new_count, new_minmax})
  );

  // OUTPUTS

  wire        drained_stash = drained_index[7];
  wire [1:0]  drained_entry = drained_index[1:0];
  wire [6:0]  drained_slot = drained_index[6:0];
  wire [31:0] drained_odd_key = drained_slot[0] ? odd_key_high : odd_key_low;
  wire [31:0] drained_even_key = drained_slot[0] ? key_read_data[63:32] : key_read_data[31:0];
  wire [31:0] drained_slot_key = drained_slot[1] ? drained_odd_key : drained_even_key;

  assign drain_entry_valid = drained_stash ? stash_valid[drained_entry] : slot_valid[drained_slot];
  assign drain_key = drained_stash ? stash_key_all[{drained_entry, 5'd0} +: 32] : drained_slot_key;
  assign drain_sum = drained_stash ? stash_sum_all[{drained_entry, 6'd0} +: 64] : sum_read_data;
  assign drain_count = drained_stash ? stash_count_all[{drained_entry, 5'd0} +: 32] : count_read_data[63:32];
  assign drain_minmax = drained_stash ? stash_minmax_all[{drained_entry, 5'd0} +: 32] : count_read_data[31:0];
  assign drop_count = acc_count;
  assign busy = probe_valid | acc_valid | drop;

endmodule
