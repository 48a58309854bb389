`timescale 1ns/1ps

package gbu_model_pkg;

  // SIZES
  localparam int DIRECT_BANKS = 8;
  localparam int DIRECT_GROUPS = 128 * DIRECT_BANKS;
  localparam int OVERFLOW_BANKS = 2;
  localparam int SLOTS = 128;
  localparam int STASH_ENTRIES = 4;
  localparam int LANES = 4;
  localparam int BANKS = DIRECT_BANKS + OVERFLOW_BANKS;

  // STATE CODES
  localparam bit [3:0] STATE_INIT = 4'd0;
  localparam bit [3:0] STATE_IDLE = 4'd1;
  localparam bit [3:0] STATE_SAMPLE = 4'd2;
  localparam bit [3:0] STATE_DECIDE = 4'd3;
  localparam bit [3:0] STATE_AGGREGATE = 4'd4;
  localparam bit [3:0] STATE_FLUSH = 4'd5;
  localparam bit [3:0] STATE_DRAIN = 4'd6;

  // REGISTER MAP
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONFIG = 12'h004;
  localparam bit [11:0] ADDRESS_BASE = 12'h008;
  localparam bit [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] ADDRESS_COMMAND = 12'h010;
  localparam bit [11:0] ADDRESS_STATUS = 12'h014;
  localparam bit [11:0] ADDRESS_COLUMN_BASE = 12'h018;
  localparam bit [11:0] ADDRESS_SAMPLE_MIN = 12'h01C;
  localparam bit [11:0] ADDRESS_SAMPLE_MAX = 12'h020;
  localparam bit [11:0] ADDRESS_SAMPLE_COUNT = 12'h024;
  localparam bit [11:0] ADDRESS_TUPLE_COUNT = 12'h028;
  localparam bit [11:0] ADDRESS_GROUP_COUNT = 12'h02C;
  localparam bit [11:0] ADDRESS_DROP_COUNT = 12'h030;

  localparam bit [31:0] ID_VALUE = 32'h47420108;
  localparam bit [31:0] CONFIG_RESET = 32'h00008000;
  localparam bit [31:0] STATUS_RESET = 32'h00000001;

  // BASE_MODE values
  localparam bit [1:0] MODE_SAMPLE = 2'd0;
  localparam bit [1:0] MODE_FORCED = 2'd1;
  localparam bit [1:0] MODE_HASH = 2'd2;

  // one beat as it stands on the tuple pins
  typedef struct packed {
    logic [127:0] key;
    logic [255:0] value;
    logic [3:0] mask;
    logic last;
  } beat_t;

  // one result beat, laid out as result_data
  typedef struct packed {
    logic [31:0] key;
    logic [63:0] sum;
    logic [31:0] count;
    logic [31:0] minmax;
  } group_t;

  typedef struct packed {
    logic [63:0] sum;
    logic [31:0] count;
    logic [31:0] minmax;
  } entry_t;

  // one folded update in issue order, for the latency bench
  typedef struct packed {
    int lane;
    int bank;
    int count;
    bit dropped;
  } update_t;

  function automatic bit [6:0] overflow_hash(bit [31:0] key);
    return key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {3'b000, key[31:28]};
  endfunction

  function automatic bit [31:0] lane_key(beat_t beat, int lane);
    return beat.key[32 * lane +: 32];
  endfunction

  function automatic bit [63:0] lane_value(beat_t beat, int lane);
    return beat.value[64 * lane +: 64];
  endfunction

  class gbu_model;

    // APB REGISTERS AS WRITTEN
    bit [31:0] config_register;
    bit [31:0] base_register;
    bit [31:0] irq_enable;

    // COLUMN CONFIGURATION AT START
    bit agg_max;
    bit [1:0] base_mode;
    bit [7:0] share;

    // STATUS AND COUNTERS
    bit [3:0] state;
    bit hash_only;
    bit done;
    bit error;
    bit [31:0] column_base;
    bit [31:0] sample_min;
    bit [31:0] sample_max;
    bit [31:0] sample_count;
    bit [31:0] tuple_count;
    bit [31:0] group_count;
    bit [31:0] drop_count;

    // SAMPLER
    bit [20:0] vote_block [2];
    bit [31:0] vote_count [2];
    bit [15:0] histogram [2][64];
    bit window_filled [2];
    bit [11:0] window_low [2];
    bit [11:0] window_high [2];

    // TABLES
    entry_t direct_entry [DIRECT_GROUPS];
    bit slot_valid [OVERFLOW_BANKS][SLOTS];
    bit [31:0] slot_key [OVERFLOW_BANKS][SLOTS];
    entry_t slot_entry [OVERFLOW_BANKS][SLOTS];
    bit stash_valid [OVERFLOW_BANKS][STASH_ENTRIES];
    bit [31:0] stash_key [OVERFLOW_BANKS][STASH_ENTRIES];
    entry_t stash_entry [OVERFLOW_BANKS][STASH_ENTRIES];

    function new();
      reset_apb();
      reset_clk();
    endfunction

    // RESETS
    function void reset_apb();
      config_register = CONFIG_RESET;
      base_register = 32'd0;
      irq_enable = 32'd0;
    endfunction

    function void reset_clk();
      agg_max = 1'b0;
      base_mode = 2'd0;
      share = 8'd0;
      state = STATE_IDLE;
      hash_only = 1'b0;
      done = 1'b0;
      error = 1'b0;
      column_base = 32'd0;
      clear_counters();
      clear_sampler();
      clear_tables();
    endfunction

    function void clear_counters();
      sample_min = 32'd0;
      sample_max = 32'd0;
      sample_count = 32'd0;
      tuple_count = 32'd0;
      group_count = 32'd0;
      drop_count = 32'd0;
    endfunction

    function void clear_sampler();
      for (int v = 0; v < 2; v++) begin
        vote_block[v] = 21'd0;
        vote_count[v] = 32'd0;
        clear_window(v);
      end
    endfunction

    function void clear_window(int v);
      for (int b = 0; b < 64; b++)
        histogram[v][b] = 16'd0;
      window_filled[v] = 1'b0;
      window_low[v] = 12'd0;
      window_high[v] = 12'd0;
    endfunction

    function void clear_tables();
      for (int i = 0; i < DIRECT_GROUPS; i++)
        direct_entry[i] = '0;
      for (int j = 0; j < OVERFLOW_BANKS; j++) begin
        for (int s = 0; s < SLOTS; s++) begin
          slot_valid[j][s] = 1'b0;
          slot_key[j][s] = 32'd0;
          slot_entry[j][s] = '0;
        end
        for (int s = 0; s < STASH_ENTRIES; s++) begin
          stash_valid[j][s] = 1'b0;
          stash_key[j][s] = 32'd0;
          stash_entry[j][s] = '0;
        end
      end
    endfunction

    // REGISTER VIEW
    function bit [31:0] status_value();
      return {22'd0, error, done, 3'd0, hash_only, state};
    endfunction

    function bit irq_level();
      return (done && irq_enable[0]) || (error && irq_enable[1]);
    endfunction

    // COLUMN START
    // Returns 0 when START is refused because a column is running.
    function bit start();
      if (state != STATE_IDLE)
        return 1'b0;
      agg_max = config_register[0];
      base_mode = config_register[2:1];
      share = config_register[15:8];
      done = 1'b0;
      error = 1'b0;
      hash_only = 1'b0;
      column_base = 32'd0;
      clear_counters();
      clear_sampler();
      case (base_mode)
        MODE_SAMPLE: begin
          state = STATE_SAMPLE;
        end
        MODE_FORCED: begin
          column_base = base_register;
          state = STATE_AGGREGATE;
        end
        default: begin
          hash_only = 1'b1;
          state = STATE_AGGREGATE;
        end
      endcase
      return 1'b1;
    endfunction

    // SAMPLER
    function bit [31:0] block_start(int v);
      bit [31:0] start_key;
      start_key = {vote_block[v], 11'd0};
      if (v == 1)
        start_key = start_key - 32'd1024;
      return start_key;
    endfunction

    function bit [31:0] window_start(int v);
      return block_start(v) - 32'd1024;
    endfunction

    function void sample_key(bit [31:0] key);
      bit [31:0] shifted;
      bit [20:0] block;
      bit [31:0] offset;
      int bucket;

      if (sample_count == 0 || key < sample_min)
        sample_min = key;
      if (sample_count == 0 || key > sample_max)
        sample_max = key;
      sample_count = sample_count + 1;

      for (int v = 0; v < 2; v++) begin
        shifted = (v == 0) ? key : key + 32'd1024;
        block = shifted[31:11];

        // vote
        if (vote_count[v] == 0) begin
          if (block != vote_block[v])
            clear_window(v);
          vote_block[v] = block;
          vote_count[v] = 32'd1;
        end
        else if (block == vote_block[v]) begin
          // saturates at 2^32 - 1, so that a long run of one block never wraps the count to zero
          if (vote_count[v] != 32'hFFFF_FFFF)
            vote_count[v] = vote_count[v] + 1;
        end
        else begin
          vote_count[v] = vote_count[v] - 1;
        end

        // window and histogram
        offset = key - window_start(v);
        if (offset < 32'd4096) begin
          bucket = int'(offset[11:6]);
          if (histogram[v][bucket] != 16'hFFFF)
            histogram[v][bucket] = histogram[v][bucket] + 1;
          if (!window_filled[v] || offset[11:0] < window_low[v])
            window_low[v] = offset[11:0];
          if (!window_filled[v] || offset[11:0] > window_high[v])
            window_high[v] = offset[11:0];
          window_filled[v] = 1'b1;
        end
      end
    endfunction

    function void sample_beat(beat_t beat);
      for (int lane = 0; lane < LANES; lane++)
        if (beat.mask[lane])
          sample_key(lane_key(beat, lane));
      if (beat.last)
        decide();
    endfunction

    function void decide();
      int v;
      int total;
      int best_total;
      int best_position;
      int first_bucket;
      longint unsigned left;
      longint unsigned right;

      state = STATE_AGGREGATE;
      if (sample_count == 0) begin
        hash_only = 1'b1;
        return;
      end

      v = (vote_count[1] > vote_count[0]) ? 1 : 0;

      // exact range
      if (window_filled[v] && (window_high[v] - window_low[v]) < 12'd1024) begin
        column_base = window_start(v) + {20'd0, window_low[v]};
        return;
      end

      // densest run of 16 buckets
      best_total = -1;
      best_position = 0;
      for (int position = 0; position <= 48; position++) begin
        total = 0;
        for (int b = position; b < position + 16; b++)
          total += int'(histogram[v][b]);
        if (total > best_total) begin
          best_total = total;
          best_position = position;
        end
      end
      left = longint'(best_total) * 256;
      right = longint'(share) * longint'(sample_count);
      first_bucket = -1;
      for (int b = best_position; b < best_position + 16; b++)
        if (first_bucket < 0 && histogram[v][b] != 0)
          first_bucket = b;
      if (left >= right && first_bucket >= 0) begin
        column_base = window_start(v) + 32'(64 * first_bucket);
        return;
      end

      hash_only = 1'b1;
    endfunction

    // AGGREGATION
    function entry_t accumulate(entry_t old, bit [63:0] sum, int count, bit [31:0] minmax);
      entry_t result;
      longint unsigned new_count;
      if (old.count == 0) begin
        result.sum = sum;
        result.count = 32'(count);
        result.minmax = minmax;
        return result;
      end
      result.sum = old.sum + sum;
      new_count = longint'(old.count) + longint'(count);
      result.count = (new_count > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : new_count[31:0];
      result.minmax = pick(old.minmax, minmax);
      return result;
    endfunction

    function bit [31:0] pick(bit [31:0] a, bit [31:0] b);
      if (agg_max)
        return ($signed(a) >= $signed(b)) ? a : b;
      return ($signed(a) <= $signed(b)) ? a : b;
    endfunction

    function bit is_direct(bit [31:0] key);
      bit [31:0] offset;
      offset = key - column_base;
      return !hash_only && offset < DIRECT_GROUPS;
    endfunction

    // bank 0..7 direct, 8 and 9 overflow
    function int bank_of(bit [31:0] key);
      bit [31:0] offset;
      bit [6:0] hash;
      offset = key - column_base;
      if (is_direct(key))
        return int'(offset % DIRECT_BANKS);
      hash = overflow_hash(key);
      return DIRECT_BANKS + int'(hash[0]);
    endfunction

    // Returns 1 when the table is full and the update is dropped.
    function bit overflow_update(int bank, bit [31:0] key, bit [63:0] sum, int count, bit [31:0] minmax);
      bit [6:0] hash;
      int pair;
      int window [4];

      hash = overflow_hash(key);
      pair = int'(hash[6:1]);
      window[0] = 2 * pair;
      window[1] = 2 * pair + 1;
      window[2] = 2 * ((pair + 1) % 64);
      window[3] = 2 * ((pair + 1) % 64) + 1;

      for (int i = 0; i < 4; i++)
        if (slot_valid[bank][window[i]] && slot_key[bank][window[i]] == key) begin
          slot_entry[bank][window[i]] = accumulate(slot_entry[bank][window[i]], sum, count, minmax);
          return 1'b0;
        end
      for (int s = 0; s < STASH_ENTRIES; s++)
        if (stash_valid[bank][s] && stash_key[bank][s] == key) begin
          stash_entry[bank][s] = accumulate(stash_entry[bank][s], sum, count, minmax);
          return 1'b0;
        end
      for (int i = 0; i < 4; i++)
        if (!slot_valid[bank][window[i]]) begin
          slot_valid[bank][window[i]] = 1'b1;
          slot_key[bank][window[i]] = key;
          slot_entry[bank][window[i]] = accumulate('0, sum, count, minmax);
          return 1'b0;
        end
      for (int s = 0; s < STASH_ENTRIES; s++)
        if (!stash_valid[bank][s]) begin
          stash_valid[bank][s] = 1'b1;
          stash_key[bank][s] = key;
          stash_entry[bank][s] = accumulate('0, sum, count, minmax);
          return 1'b0;
        end

      drop_count = drop_count + 32'(count);
      error = 1'b1;
      return 1'b1;
    endfunction

    // Folds the beat and applies its updates in lane order. Each folded update is
    // appended to updates, the first lane of its set carrying the merged tuples.
    function void aggregate_beat(beat_t beat, ref update_t updates[$]);
      bit [31:0] key;
      bit [63:0] sum;
      bit [63:0] value;
      bit [31:0] minmax;
      int count;
      bit duplicate;
      update_t update;
      int offset;

      for (int lane = 0; lane < LANES; lane++)
        if (beat.mask[lane])
          tuple_count = tuple_count + 1;

      for (int lane = 0; lane < LANES; lane++) begin
        if (!beat.mask[lane])
          continue;
        key = lane_key(beat, lane);
        duplicate = 1'b0;
        for (int earlier = 0; earlier < lane; earlier++)
          if (beat.mask[earlier] && lane_key(beat, earlier) == key)
            duplicate = 1'b1;
        if (duplicate)
          continue;

        // fold
        sum = lane_value(beat, lane);
        minmax = sum[31:0];
        count = 1;
        for (int later = lane + 1; later < LANES; later++)
          if (beat.mask[later] && lane_key(beat, later) == key) begin
            value = lane_value(beat, later);
            sum = sum + value;
            minmax = pick(minmax, value[31:0]);
            count++;
          end

        update.lane = lane;
        update.bank = bank_of(key);
        update.count = count;
        update.dropped = 1'b0;
        if (update.bank < DIRECT_BANKS) begin
          offset = int'(key - column_base);
          direct_entry[offset] = accumulate(direct_entry[offset], sum, count, minmax);
        end
        else begin
          update.dropped = overflow_update(update.bank - DIRECT_BANKS, key, sum, count, minmax);
        end
        updates.push_back(update);
      end

      if (beat.last)
        state = STATE_FLUSH;
    endfunction

    // DRAIN
    // Appends the column's result beats in drain order and clears the tables.
    function void drain(ref group_t results[$]);
      group_t group;
      int emitted;

      emitted = 0;
      for (int offset = 0; offset < DIRECT_GROUPS; offset++) begin
        if (direct_entry[offset].count != 0) begin
          group.key = column_base + 32'(offset);
          group.sum = direct_entry[offset].sum;
          group.count = direct_entry[offset].count;
          group.minmax = direct_entry[offset].minmax;
          results.push_back(group);
          emitted++;
        end
        direct_entry[offset] = '0;
      end
      for (int bank = 0; bank < OVERFLOW_BANKS; bank++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_valid[bank][s] && slot_entry[bank][s].count != 0) begin
            group.key = slot_key[bank][s];
            group.sum = slot_entry[bank][s].sum;
            group.count = slot_entry[bank][s].count;
            group.minmax = slot_entry[bank][s].minmax;
            results.push_back(group);
            emitted++;
          end
          slot_valid[bank][s] = 1'b0;
          slot_entry[bank][s] = '0;
        end
        for (int s = 0; s < STASH_ENTRIES; s++) begin
          if (stash_valid[bank][s] && stash_entry[bank][s].count != 0) begin
            group.key = stash_key[bank][s];
            group.sum = stash_entry[bank][s].sum;
            group.count = stash_entry[bank][s].count;
            group.minmax = stash_entry[bank][s].minmax;
            results.push_back(group);
            emitted++;
          end
          stash_valid[bank][s] = 1'b0;
          stash_entry[bank][s] = '0;
        end
      end

      // empty-column marker, which is not a group
      if (emitted == 0)
        results.push_back('0);
      group_count = group_count + 32'(emitted);
      done = 1'b1;
      state = STATE_IDLE;
    endfunction

    // Expected read value of a register while the clk side is idle; known is 0
    // where the register's value is not defined.
    function bit [31:0] register_value(bit [11:0] address, output bit known);
      known = 1'b1;
      case ({address[11:2], 2'b00})
        ADDRESS_ID: return ID_VALUE;
        ADDRESS_CONFIG: return config_register;
        ADDRESS_BASE: return base_register;
        ADDRESS_IRQ_ENABLE: return irq_enable;
        ADDRESS_COMMAND: return 32'd0;
        ADDRESS_STATUS: return status_value();
        ADDRESS_COLUMN_BASE: return column_base;
        ADDRESS_SAMPLE_MIN: begin
          known = !(base_mode == MODE_SAMPLE && sample_count == 0 && state == STATE_IDLE && done);
          return sample_min;
        end
        ADDRESS_SAMPLE_MAX: begin
          known = !(base_mode == MODE_SAMPLE && sample_count == 0 && state == STATE_IDLE && done);
          return sample_max;
        end
        ADDRESS_SAMPLE_COUNT: return sample_count;
        ADDRESS_TUPLE_COUNT: return tuple_count;
        ADDRESS_GROUP_COUNT: return group_count;
        ADDRESS_DROP_COUNT: return drop_count;
        default: return 32'd0;
      endcase
    endfunction

    // TEST ACCESS
    function void preload_direct(int offset, entry_t entry);
      direct_entry[offset] = entry;
    endfunction

  endclass

  // MODEL SELF-TEST
  // Worked cases from the specification, each computed by hand. Returns the
  // number of failed checks.
  function automatic int model_self_test();
    gbu_model model;
    group_t results[$];
    update_t updates[$];
    beat_t beat;
    entry_t entry;
    bit [31:0] keys [$];
    int failures;

    failures = 0;
    model = new();

    // hash fold
    if (overflow_hash(32'h0000_0000) != 7'h00) failures++;
    if (overflow_hash(32'hF000_0000) != 7'h0F) failures++;
    if (overflow_hash(32'h0000_0081) != 7'h00) failures++;
    if (overflow_hash(32'h1234_5678) != (7'h78 ^ 7'h2C ^ 7'h51 ^ 7'h11 ^ 7'h01)) failures++;

    // dense range across a 1,024-key boundary
    model.reset_clk();
    void'(model.start());
    for (int k = 1536; k <= 2559; k++)
      model.sample_key(32'(k));
    model.decide();
    if (model.hash_only || model.column_base != 32'd1536) failures++;

    // outlier first, then a range off a 64-key boundary; the key that empties
    // the vote is counted in the old window, so the base is one above the range
    model.reset_clk();
    void'(model.start());
    model.sample_key(32'h8000_1234);
    for (int k = 5037; k < 5037 + 900; k++)
      model.sample_key(32'(k));
    model.decide();
    if (model.hash_only || model.column_base != 32'd5038) failures++;
    if (model.sample_min != 32'd5037 || model.sample_max != 32'h8000_1234 || model.sample_count != 901) failures++;

    // range wrapping past the top of the key space
    model.reset_clk();
    void'(model.start());
    for (int k = -300; k < 500; k++)
      model.sample_key(32'(k));
    model.decide();
    if (model.hash_only || model.column_base != 32'hFFFF_FED4) failures++;

    // spread over 3,000 keys: densest run, start of its first non-empty bucket
    model.reset_clk();
    model.config_register = 32'h0000_4000;
    void'(model.start());
    for (int k = 10100; k < 11100; k++)
      model.sample_key(32'(k));
    for (int k = 11100; k < 13000; k += 40)
      model.sample_key(32'(k));
    model.decide();
    if (model.hash_only || model.column_base != 32'd10112) failures++;

    // same spread with a share above the run: hash-only
    model.reset_clk();
    model.config_register = 32'h0000_FF00;
    void'(model.start());
    for (int k = 10100; k < 11100; k++)
      model.sample_key(32'(k));
    for (int k = 11100; k < 13000; k += 40)
      model.sample_key(32'(k));
    model.decide();
    if (!model.hash_only) failures++;

    // nothing sampled: hash-only
    model.reset_clk();
    model.config_register = CONFIG_RESET;
    void'(model.start());
    model.decide();
    if (!model.hash_only) failures++;

    // fold of one key in four lanes, MIN on signed values
    model.reset_clk();
    model.config_register = 32'h0000_0002;
    model.base_register = 32'd100;
    void'(model.start());
    beat.key = {32'd105, 32'd105, 32'd105, 32'd105};
    beat.value = {64'd7, 64'hFFFF_FFFF_FFFF_FFFE, 64'd3, 64'h0000_0001_8000_0000};
    beat.mask = 4'hF;
    beat.last = 1'b1;
    updates.delete();
    model.aggregate_beat(beat, updates);
    if (updates.size() != 1 || updates[0].bank != 5 || updates[0].count != 4) failures++;
    results.delete();
    model.drain(results);
    if (results.size() != 1) failures++;
    else if (results[0] != {32'd105, 64'h0000_0001_8000_0008, 32'd4, 32'h8000_0000}) failures++;

    // COUNT saturation
    model.reset_clk();
    model.config_register = 32'h0000_0003;
    model.base_register = 32'd0;
    void'(model.start());
    entry.sum = 64'd1;
    entry.count = 32'hFFFF_FFFE;
    entry.minmax = 32'd5;
    model.preload_direct(3, entry);
    beat.key = {32'd3, 32'd3, 32'd3, 32'd3};
    beat.value = {64'd1, 64'd1, 64'd1, 64'd9};
    beat.mask = 4'hF;
    beat.last = 1'b1;
    model.aggregate_beat(beat, updates);
    results.delete();
    model.drain(results);
    if (results.size() != 1 || results[0] != {32'd3, 64'd13, 32'hFFFF_FFFF, 32'd9}) failures++;

    // window, stash and drop: eleven keys of one hash in overflow bank 0
    model.reset_clk();
    model.config_register = 32'h0000_0004;
    void'(model.start());
    keys.delete();
    for (int n = 0; n < 11; n++)
      keys.push_back({25'(n + 1), 7'd0} ^ {25'd0, overflow_hash({25'(n + 1), 7'd0})} ^ 32'd6);
    foreach (keys[n])
      if (overflow_hash(keys[n]) != 7'd6) failures++;
    for (int n = 0; n < 11; n++) begin
      beat.key = {96'd0, keys[n]};
      beat.value = {192'd0, 64'(n)};
      beat.mask = 4'h1;
      beat.last = (n == 10);
      updates.delete();
      model.aggregate_beat(beat, updates);
      if (updates[0].bank != 8 || updates[0].dropped != (n >= 8)) failures++;
    end
    results.delete();
    model.drain(results);
    if (model.drop_count != 3 || !model.error || model.group_count != 8 || results.size() != 8) failures++;
    else begin
      // pair 3 slots 6 to 9, then stash 0 to 3
      for (int n = 0; n < 8; n++)
        if (results[n].key != keys[n]) failures++;
    end

    // empty column: one marker beat
    model.reset_clk();
    model.config_register = 32'h0000_0002;
    void'(model.start());
    beat = '0;
    beat.last = 1'b1;
    model.aggregate_beat(beat, updates);
    results.delete();
    model.drain(results);
    if (results.size() != 1 || results[0] != '0 || model.group_count != 0) failures++;

    return failures;
  endfunction

endpackage
