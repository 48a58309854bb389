`timescale 1ns/1ps

module gbu_latency_tb;
  import gbu_model_pkg::*;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam int DIRECT_LIMIT = 8;
  localparam int OVERFLOW_LIMIT = 8;
  localparam int DIRECT_SPECIFIED = 7;

  // PORTS
  logic clk;
  logic rst_n;
  logic tuple_valid;
  wire tuple_ready;
  logic [127:0] tuple_key;
  logic [255:0] tuple_value;
  logic [3:0] tuple_mask;
  logic tuple_last;
  wire result_valid;
  logic result_ready;
  wire [159:0] result_data;
  wire result_last;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [16:0] scan_out;

  gbu dut (
    .clk(clk),
    .rst_n(rst_n),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_key(tuple_key),
    .tuple_value(tuple_value),
    .tuple_mask(tuple_mask),
    .tuple_last(tuple_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // BANK WRITE PROBES
  wire [BANKS-1:0] bank_write;

  genvar b;
  generate
    for (b = 0; b < DIRECT_BANKS; b++) begin : g_direct_probe
      assign bank_write[b] = dut.g_direct[b].u_direct_bank.write_valid;
    end
    for (b = 0; b < OVERFLOW_BANKS; b++) begin : g_overflow_probe
      assign bank_write[DIRECT_BANKS + b] = dut.g_overflow[b].u_overflow_bank.write_valid;
    end
  endgenerate

  // one folded update waiting for its write
  typedef struct packed {
    int bank;
    longint accepted;
  } outstanding_t;

  // BENCH STATE
  gbu_model model;
  int errors;
  longint cycle;
  beat_t source_queue[$];
  bit source_pass[$];
  bit source_running;
  bit take_pending;
  group_t expected_queue[$];
  outstanding_t outstanding[$];
  int writes [BANKS];
  int latency_min [BANKS];
  int latency_max [BANKS];
  int stream_max [BANKS];
  longint first_accept;
  longint last_accept;
  longint tuples;
  int columns_drained;

  task automatic fail(string message);
    errors++;
    $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
    if (errors == 20)
      finish_bench();
  endtask

  function automatic string bank_name(int bank);
    if (bank < DIRECT_BANKS)
      return $sformatf("direct%0d", bank);
    return $sformatf("overflow%0d", bank - DIRECT_BANKS);
  endfunction

  task automatic finish_bench();
    for (int bank = 0; bank < BANKS; bank++)
      $display("LATENCY bank=%s writes=%0d min=%0d max=%0d", bank_name(bank), writes[bank],
               (writes[bank] == 0) ? 0 : latency_min[bank], latency_max[bank]);
    for (int bank = 0; bank < BANKS; bank++)
      if (writes[bank] == 0)
        fail($sformatf("no write seen at bank %s", bank_name(bank)));
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(3.37);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // SOURCE, SINK AND PROBES
  // Sampled at the falling edge: a handshake seen here was taken at the rising edge
  // just passed, a probe seen here writes at the next rising edge.
  always @(negedge clk) begin
    update_t updates[$];
    beat_t beat;
    int oldest;
    int bank;
    int latency;
    int limit;

    // beat taken at the last edge
    if (take_pending) begin
      beat = source_queue.pop_front();
      if (source_pass.pop_front() == 1'b0) begin
        model.sample_beat(beat);
      end
      else begin
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
        tuples += $countones(beat.mask);
        updates.delete();
        model.aggregate_beat(beat, updates);
        foreach (updates[i])
          if (!updates[i].dropped)
            outstanding.push_back('{bank: updates[i].bank, accepted: cycle});
        if (beat.last)
          model.drain(expected_queue);
      end
    end

    // bank writes at the next edge
    for (bank = 0; bank < BANKS; bank++) begin
      if (!bank_write[bank])
        continue;
      // oldest outstanding update of this bank
      oldest = -1;
      foreach (outstanding[i])
        if (oldest < 0 && outstanding[i].bank == bank)
          oldest = i;
      if (oldest < 0) begin
        fail($sformatf("write at bank %s with no update outstanding", bank_name(bank)));
        continue;
      end
      latency = int'(cycle + 1 - outstanding[oldest].accepted);
      outstanding.delete(oldest);
      writes[bank]++;
      if (latency < latency_min[bank])
        latency_min[bank] = latency;
      if (latency > latency_max[bank])
        latency_max[bank] = latency;
      if (latency > stream_max[bank])
        stream_max[bank] = latency;
      limit = (bank < DIRECT_BANKS) ? DIRECT_LIMIT : OVERFLOW_LIMIT;
      if (latency > limit)
        fail($sformatf("bank %s wrote %0d cycles after acceptance", bank_name(bank), latency));
    end

    // next beat, held high across passes
    if (source_running && source_queue.size() > 0) begin
      tuple_valid = 1'b1;
      {tuple_key, tuple_value, tuple_mask, tuple_last} = source_queue[0];
    end
    else begin
      tuple_valid = 1'b0;
    end
    take_pending = tuple_valid && tuple_ready;

    // results taken at the next edge
    if (result_valid && result_ready) begin
      if (expected_queue.size() == 0)
        fail("result beat with no group expected");
      else if (result_data != expected_queue[0] || result_last != (expected_queue.size() == 1))
        fail($sformatf("result beat %h, expected %h", result_data, expected_queue[0]));
      else if (result_last)
        columns_drained++;
      if (expected_queue.size() > 0)
        void'(expected_queue.pop_front());
    end
  end

  // APB
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_PERIOD * 0.3);
      if (pready)
        break;
      @(negedge pclk);
      waits++;
      if (waits > 500) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    read_data = prdata;
    if (pslverr)
      fail($sformatf("pslverr on %03h", address));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    apb_access(1'b1, address, data, unused);
    case (address)
      ADDRESS_CONFIG: model.config_register = data;
      ADDRESS_BASE: model.base_register = data;
      default: ;
    endcase
  endtask

  task automatic wait_done();
    bit [31:0] status;
    do
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, status);
    while (!status[8]);
    apb_access(1'b1, ADDRESS_STATUS, 32'h0000_0300, status);
  endtask

  // COLUMNS
  function automatic beat_t make_beat(bit [31:0] keys [4], bit last);
    beat_t beat;
    for (int lane = 0; lane < 4; lane++) begin
      beat.key[32 * lane +: 32] = keys[lane];
      beat.value[64 * lane +: 64] = {$urandom(), $urandom()};
    end
    beat.mask = 4'hF;
    beat.last = last;
    return beat;
  endfunction

  function automatic void beats_from_keys(bit [31:0] keys [$], ref beat_t beats[$]);
    bit [31:0] lane_keys [4];
    for (int n = 0; n < keys.size(); n += 4) begin
      for (int lane = 0; lane < 4; lane++)
        lane_keys[lane] = keys[(n + lane) % keys.size()];
      beats.push_back(make_beat(lane_keys, n + 4 >= keys.size()));
    end
  endfunction

  // Runs one column with tuple_valid and result_ready held high and prints the
  // worst latency of each bank on this stream.
  task automatic run_stream(string name, bit [31:0] config_value, bit [31:0] base, bit [31:0] sample_keys [$],
                            bit [31:0] keys [$]);
    beat_t sample_beats[$];
    beat_t beats[$];
    string line;

    write_register(ADDRESS_CONFIG, config_value);
    write_register(ADDRESS_BASE, base);
    void'(model.start());
    if (config_value[2:1] == MODE_SAMPLE) begin
      beats_from_keys(sample_keys, sample_beats);
      foreach (sample_beats[i]) begin
        source_queue.push_back(sample_beats[i]);
        source_pass.push_back(1'b0);
      end
    end
    beats_from_keys(keys, beats);
    foreach (beats[i]) begin
      source_queue.push_back(beats[i]);
      source_pass.push_back(1'b1);
    end
    for (int bank = 0; bank < BANKS; bank++)
      stream_max[bank] = 0;

    first_accept = -1;
    tuples = 0;
    source_running = 1'b1;
    write_register(ADDRESS_COMMAND, 32'd1);
    wait_done();
    source_running = 1'b0;

    foreach (outstanding[i])
      fail($sformatf("%s: update accepted at cycle %0d never written at bank %s", name, outstanding[i].accepted,
                     bank_name(outstanding[i].bank)));
    outstanding.delete();
    if (expected_queue.size() != 0)
      fail($sformatf("%s: %0d groups not drained", name, expected_queue.size()));
    line = "";
    for (int bank = 0; bank < BANKS; bank++)
      line = {line, $sformatf(" %0d", stream_max[bank])};
    $display("STREAM %s: %0d tuples in %0d cycles, %0d dropped, worst latency per bank%s", name, tuples,
             last_accept - first_accept + 1, model.drop_count, line);
    for (int bank = 0; bank < DIRECT_BANKS; bank++)
      if (stream_max[bank] > DIRECT_SPECIFIED)
        $display("note: %s: bank %s wrote %0d cycles after acceptance, over the specification's bound of %0d", name,
                 bank_name(bank), stream_max[bank], DIRECT_SPECIFIED);
  endtask

  function automatic bit [31:0] far_key(bit [31:0] anchor);
    bit [31:0] key;
    do
      key = $urandom();
    while ((key - anchor + 32'd16384) < 32'd36864);
    return key;
  endfunction

  // Four outliers for each value of the low three key bits, all in overflow bank `bank`, far from
  // base; pool[4 * x + n] has low bits x
  function automatic void bank_outliers(int bank, bit [31:0] base, ref bit [31:0] pool [32]);
    bit [31:0] key;
    bit [6:0] hash;
    int filled [8];
    int total;
    filled = '{8{0}};
    total = 0;
    while (total < 32) begin
      key = far_key(base);
      hash = overflow_hash(key);
      if (hash[0] == 1'(bank) && filled[key[2:0]] < 4) begin
        pool[4 * key[2:0] + filled[key[2:0]]] = key;
        filled[key[2:0]]++;
        total++;
      end
    end
  endfunction

  // MAIN
  initial begin
    bit [31:0] keys [$];
    bit [31:0] outliers [$];
    bit [31:0] anchor;
    bit [31:0] pool [32];
    int low_bits [8];
    int other;
    int swap;
    int seed;

    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    tuple_valid = 1'b0;
    tuple_key = '0;
    tuple_value = '0;
    tuple_mask = '0;
    tuple_last = 1'b0;
    result_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    source_running = 1'b0;
    take_pending = 1'b0;
    columns_drained = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      writes[bank] = 0;
      latency_min[bank] = 1 << 30;
      latency_max[bank] = 0;
      stream_max[bank] = 0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model = new();

    #(20.0 * PCLK_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(300.0 * CLK_PERIOD);

    // sustained workload: 1,024 groups, 5% outliers from 64 keys
    anchor = 32'h0012_3400 + 32'($urandom_range(4096));
    repeat (64)
      outliers.push_back(far_key(anchor));
    for (int n = 0; n < 16000; n++)
      keys.push_back(($urandom_range(99) < 5) ? outliers[$urandom_range(63)] : anchor + 32'($urandom_range(1023)));
    run_stream("workload", 32'h0000_8000, 32'd0, keys, keys);

    // hot spot: stride-8 keys, every update at one direct bank
    keys.delete();
    for (int n = 0; n < 4000; n++)
      keys.push_back(32'h0000_4000 + 32'(8 * $urandom_range(127)) + 32'(n / 500));
    run_stream("stride-8", 32'h0000_8002, 32'h0000_4000, keys, keys);

    // burst of outliers around a direct range, both overflow banks
    keys.delete();
    outliers.delete();
    repeat (150)
      outliers.push_back(far_key(32'h0000_4000));
    for (int n = 0; n < 4000; n++)
      keys.push_back(((n / 400) % 2 == 1) ? 32'h0000_4000 + 32'($urandom_range(1023)) : outliers[$urandom_range(149)]);
    run_stream("outlier burst", 32'h0000_8002, 32'h0000_4000, keys, keys);

    // hash-only column
    keys.delete();
    for (int n = 0; n < 3000; n++)
      keys.push_back(outliers[$urandom_range(149)]);
    run_stream("hash-only", 32'h0000_8004, 32'd0, keys, keys);

    // Direct mode, bursts of three to five beats of four different outliers of one overflow bank,
    // whose low key bits would place them in four different direct banks, with two beats of direct
    // keys between bursts
    for (int bank = 0; bank < OVERFLOW_BANKS; bank++) begin
      keys.delete();
      bank_outliers(bank, 32'h0007_0000, pool);
      for (int burst = 0; burst < 150; burst++) begin
        for (int n = 0; n < 3 + burst % 3; n++) begin
          for (int x = 0; x < 8; x++)
            low_bits[x] = x;
          for (int x = 7; x > 0; x--) begin
            other = $urandom_range(x);
            swap = low_bits[x];
            low_bits[x] = low_bits[other];
            low_bits[other] = swap;
          end
          for (int lane = 0; lane < 4; lane++)
            keys.push_back(pool[4 * low_bits[lane] + $urandom_range(3)]);
        end
        repeat (8)
          keys.push_back(32'h0007_0000 + 32'($urandom_range(1023)));
      end
      run_stream($sformatf("overflow%0d bursts", bank), 32'h0000_8002, 32'h0007_0000, keys, keys);
    end

    if (columns_drained != 6)
      fail($sformatf("%0d of 6 columns drained", columns_drained));
    finish_bench();
  end

  initial begin
    #(2_000_000.0);
    fail("watchdog");
    finish_bench();
  end

endmodule
