`timescale 1ns/1ps

module gbu_tb;
  import gbu_model_pkg::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_SAMPLE = 3.0;
  localparam int APB_TIMEOUT = 600;
  localparam int MAX_ERRORS = 20;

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
  wire psel;
  wire penable;
  logic pwrite;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one column as the scanner streams it
  class column_plan;
    bit [31:0] config_value;
    bit [31:0] base_value;
    beat_t sample_beats[$];
    beat_t aggregate_beats[$];
    // cycles with tuple_valid low before each aggregation beat, none when empty
    int aggregate_gaps[$];
  endclass

  typedef struct packed {
    group_t group;
    logic last;
  } expected_t;

  // one folded overflow update, issued as the specification's crossbar issues it
  typedef struct packed {
    logic [31:0] key;
    int bank;
    longint issued;
  } issue_t;

  // BENCH STATE
  string test_name;
  int seed;
  real clk_period;
  real pclk_phase;
  int errors;
  longint cycle;
  bit bench_running;
  gbu_model model;

  // source
  beat_t source_queue[$];
  bit source_pass[$];
  int source_gap[$];
  bit source_enable;
  bit source_hold;
  int source_gap_percent;
  int source_garbage_percent;
  bit source_presenting;
  bit source_take_pending;
  bit start_open;
  bit start_uncertain;
  update_t updates[$];
  longint sample_last_cycle;
  bit sample_last_seen;
  bit decide_measured;
  int decide_gap_max;

  // issue order: next free issue edge of each bank, the overflow updates and the accepted
  // aggregation beats of the column
  longint bank_free [BANKS];
  issue_t issue_log[$];
  longint accept_cycles[$];

  // figure
  longint aggregate_first_cycle;
  longint aggregate_last_cycle;
  longint aggregate_tuples;
  bit aggregate_started;

  // sink
  expected_t expected_queue[$];
  bit sink_steady;
  int sink_ready_percent;
  bit sink_stall;
  bit sink_take_pending;
  bit sink_hold_pending;
  logic [159:0] sink_data;
  logic sink_last;
  int columns_expected;
  int columns_drained;
  longint result_cycles[$];
  bit record_result_cycles;

  // clk reset bookkeeping
  bit clk_flush_request;
  longint grace_edge;
  realtime clk_reset_fall_time;
  realtime clk_reset_rise_time;
  realtime apb_reset_fall_time;
  realtime clk_rise_time;

  // APB master
  logic apb_psel;
  logic apb_penable;
  bit apb_busy;
  bit apb_abort;
  bit apb_hold_bus;
  int apb_cycle;
  realtime apb_complete_time;
  int apb_normal_cycles;
  int irq_quiet_cycles;
  bit hold_always;

  // admission: charges per bank of the beats taken at the last three edges, the retirable
  // backlog, and the tuple_ready expected after the next edge
  int admit_charges [3][BANKS];
  int admit_backlog [BANKS];
  bit admit_expect_valid;
  bit admit_expected;
  realtime admit_expect_time;

  // With apb_hold_bus set the master is outside the pclk reset and keeps the bus through it
  assign psel = apb_psel && (presetn || apb_hold_bus);
  assign penable = apb_penable && (presetn || apb_hold_bus);

  class gbu_bench;

    // REPORTING
    function automatic string describe(logic [159:0] data);
      group_t group;
      group = data;
      return $sformatf("key=%08h sum=%016h count=%0d minmax=%08h", group.key, group.sum, group.count, group.minmax);
    endfunction

    task automatic fail(string message);
      errors++;
      $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
      if (errors >= MAX_ERRORS)
        finish_bench();
    endtask

    task automatic finish_bench();
      $display("SUMMARY test=%s seed=%0d errors=%0d cycles=%0d columns=%0d", test_name, seed, errors, cycle, columns_drained);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // CLOCKS
    task automatic run_clk();
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
    endtask

    task automatic run_pclk();
      #(pclk_phase);
      forever begin
        pclk = 1'b1;
        #(PCLK_PERIOD / 2.0);
        pclk = 1'b0;
        #(PCLK_PERIOD / 2.0);
      end
    endtask

    // TUPLE SOURCE
    function automatic beat_t random_beat();
      beat_t beat;
      beat.key = {$urandom(), $urandom(), $urandom(), $urandom()};
      beat.value = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      beat.mask = 4'($urandom());
      beat.last = 1'($urandom());
      return beat;
    endfunction

    task automatic drive_beat(beat_t beat, bit valid);
      tuple_valid = valid;
      tuple_key = beat.key;
      tuple_value = beat.value;
      tuple_mask = beat.mask;
      tuple_last = beat.last;
    endtask

    task automatic beat_taken(beat_t beat, bit pass);
      int present;

      if (!start_open)
        fail($sformatf("beat taken outside a pass (mask=%h last=%0d)", beat.mask, beat.last));
      present = $countones(beat.mask);

      if (pass == 1'b0) begin
        model.sample_beat(beat);
        if (beat.last) begin
          sample_last_cycle = cycle;
          sample_last_seen = source_hold && source_enable && source_queue.size() > 0;
        end
      end
      else begin
        if (sample_last_seen && !decide_measured) begin
          decide_measured = 1'b1;
          if (int'(cycle - sample_last_cycle) > decide_gap_max)
            decide_gap_max = int'(cycle - sample_last_cycle);
          if (cycle - sample_last_cycle > 110)
            fail($sformatf("first aggregation beat taken %0d cycles after the last sample beat", cycle - sample_last_cycle));
        end
        if (!aggregate_started) begin
          aggregate_started = 1'b1;
          aggregate_first_cycle = cycle;
        end
        aggregate_last_cycle = cycle;
        aggregate_tuples += longint'(present);
        updates.delete();
        model.aggregate_beat(beat, updates);
        log_issues(beat, updates);
        if (beat.last) begin
          expect_drain();
          start_open = 1'b0;
        end
      end

      if (beat.last && tuple_ready)
        fail("tuple_ready high in the cycle after a beat with tuple_last");
    endtask

    // Issue edge of each folded update: two edges after acceptance at the earliest, one update a
    // cycle at each bank, oldest beat and lowest lane first (specification, Pipeline and latency)
    task automatic log_issues(beat_t beat, update_t beat_updates[$]);
      issue_t entry;
      accept_cycles.push_back(cycle);
      foreach (beat_updates[i]) begin
        entry.key = lane_key(beat, beat_updates[i].lane);
        entry.bank = beat_updates[i].bank;
        entry.issued = (bank_free[entry.bank] > cycle + 2) ? bank_free[entry.bank] : cycle + 2;
        bank_free[entry.bank] = entry.issued + 1;
        if (entry.bank >= DIRECT_BANKS)
          issue_log.push_back(entry);
      end
    endtask

    task automatic expect_drain();
      group_t groups[$];
      expected_t entry;
      model.drain(groups);
      foreach (groups[i]) begin
        entry.group = groups[i];
        entry.last = (i == groups.size() - 1);
        expected_queue.push_back(entry);
      end
      columns_expected++;
    endtask

    // Charges of a beat (specification, section Admission): a direct lane charges its bank, any
    // other present lane both overflow banks; folding is ignored
    function automatic void beat_charges(beat_t beat, ref int charges [BANKS]);
      for (int bank = 0; bank < BANKS; bank++)
        charges[bank] = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (beat.mask[lane]) begin
          if (model.is_direct(lane_key(beat, lane)))
            charges[model.bank_of(lane_key(beat, lane))]++;
          else begin
            charges[DIRECT_BANKS]++;
            charges[DIRECT_BANKS + 1]++;
          end
        end
    endfunction

    // one charge retires at every edge where one is retirable
    function automatic int retire(int backlog);
      return (backlog > 0) ? backlog - 1 : 0;
    endfunction

    // Moves the admission state over the edge just passed, at which taken_charges were taken
    task automatic admission_edge(int taken_charges [BANKS]);
      for (int bank = 0; bank < BANKS; bank++) begin
        admit_backlog[bank] = retire(admit_backlog[bank] + admit_charges[1][bank]);
        admit_charges[2][bank] = admit_charges[1][bank];
        admit_charges[1][bank] = admit_charges[0][bank];
        admit_charges[0][bank] = taken_charges[bank];
      end
    endtask

    // tuple_ready for the edge after next: at most one charge of the beats taken up to the next
    // edge may still be pending at the first issue edge of a beat taken after it
    function automatic bit admission_ready(int pins_charges [BANKS]);
      int backlog;
      for (int bank = 0; bank < BANKS; bank++) begin
        backlog = retire(admit_backlog[bank] + admit_charges[1][bank]);
        backlog = retire(backlog + admit_charges[0][bank]);
        backlog = retire(backlog + pins_charges[bank]);
        if (backlog > 1)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    task automatic clear_admission();
      admit_expect_valid = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        admit_backlog[bank] = 0;
        for (int edge_index = 0; edge_index < 3; edge_index++)
          admit_charges[edge_index][bank] = 0;
      end
    endtask

    task automatic source_step();
      beat_t beat;
      bit pass;
      bit present;
      int charges [BANKS];

      for (int bank = 0; bank < BANKS; bank++)
        charges[bank] = 0;
      if (source_take_pending) begin
        source_take_pending = 1'b0;
        if (cycle == grace_edge) begin
          // taken at the edge where rst_n acts; the column is lost
        end
        else if (!source_presenting) begin
          fail("tuple_ready and tuple_valid high outside a pass");
        end
        else begin
          beat = source_queue.pop_front();
          pass = source_pass.pop_front();
          void'(source_gap.pop_front());
          if (pass)
            beat_charges(beat, charges);
          beat_taken(beat, pass);
        end
      end
      admission_edge(charges);

      // tuple_ready in AGGREGATE follows the admission rule exactly
      if (admit_expect_valid && rst_n && clk_reset_fall_time < admit_expect_time && tuple_ready != admit_expected)
        fail($sformatf("tuple_ready %0d in AGGREGATE, the admission rule gives %0d", tuple_ready, admit_expected));
      admit_expect_valid = 1'b0;

      if (!start_open && !start_uncertain && tuple_ready)
        fail("tuple_ready high outside SAMPLE and AGGREGATE");
      if (!rst_n && tuple_ready)
        fail("tuple_ready high while rst_n is low");

      present = source_enable && source_queue.size() > 0;
      if (present && source_gap[0] > 0) begin
        source_gap[0]--;
        present = 1'b0;
      end
      if (present && !source_hold && $urandom_range(99) < source_gap_percent)
        present = 1'b0;
      if (present) begin
        drive_beat(source_queue[0], 1'b1);
        source_presenting = 1'b1;
      end
      else begin
        beat = random_beat();
        drive_beat(beat, !start_open && !start_uncertain && $urandom_range(99) < source_garbage_percent);
        source_presenting = 1'b0;
      end
      source_take_pending = tuple_valid && tuple_ready;

      // between the first and the last beat of the aggregation pass
      if (start_open && aggregate_started && rst_n && !clk_flush_request && !(source_take_pending && tuple_last)) begin
        for (int bank = 0; bank < BANKS; bank++)
          charges[bank] = 0;
        if (source_take_pending && source_presenting)
          beat_charges(source_queue[0], charges);
        admit_expected = admission_ready(charges);
        admit_expect_valid = 1'b1;
        admit_expect_time = $realtime;
      end
    endtask

    // RESULT SINK
    task automatic result_taken(logic [159:0] data, logic last);
      expected_t entry;
      if (expected_queue.size() == 0) begin
        fail($sformatf("result beat with no group expected: %s last=%0d", describe(data), last));
        return;
      end
      entry = expected_queue.pop_front();
      if (data != entry.group || last != entry.last)
        fail($sformatf("result beat: expected %s last=%0d, seen %s last=%0d",
                       describe(entry.group), entry.last, describe(data), last));
      if (record_result_cycles)
        result_cycles.push_back(cycle);
      if (entry.last)
        columns_drained++;
    endtask

    task automatic sink_step();
      if (sink_take_pending) begin
        sink_take_pending = 1'b0;
        if (cycle != grace_edge)
          result_taken(sink_data, sink_last);
      end

      if (sink_hold_pending && result_valid && (result_data != sink_data || result_last != sink_last))
        fail($sformatf("result changed while not taken: %s last=%0d, then %s last=%0d",
                       describe(sink_data), sink_last, describe(result_data), result_last));

      if (result_valid && expected_queue.size() == 0)
        fail($sformatf("result_valid high with no group expected: %s", describe(result_data)));
      if (!rst_n && result_valid)
        fail($sformatf("result_valid high while rst_n is low: %s", describe(result_data)));

      if (sink_stall)
        result_ready = 1'b0;
      else if (sink_steady)
        result_ready = 1'b1;
      else
        result_ready = $urandom_range(99) < sink_ready_percent;

      sink_take_pending = result_valid && result_ready;
      sink_hold_pending = result_valid && !result_ready;
      sink_data = result_data;
      sink_last = result_last;
    endtask

    // clk reset: the column in flight is lost
    task automatic flush_step();
      if (!clk_flush_request)
        return;
      clk_flush_request = 1'b0;
      clear_admission();
      source_queue.delete();
      source_pass.delete();
      source_gap.delete();
      expected_queue.delete();
      model.reset_clk();
      start_open = 1'b0;
      columns_expected = columns_drained;
    endtask

    // APB MASTER
    // Drives one access; completed is 0 when presetn abandoned it. With now set the
    // setup phase starts at once, else at the next falling edge of pclk.
    task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit error, output bit completed,
                              input bit now = 1'b0);
      int waits;

      completed = 1'b0;
      error = 1'b0;
      read_data = 32'd0;
      if (!now)
        @(negedge pclk);
      apb_abort = !presetn;
      apb_busy = 1'b1;
      apb_cycle = 0;

      // setup phase
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = write ? write_data : $urandom();
      @(posedge pclk);
      @(negedge pclk);

      // access phase
      apb_cycle = 1;
      apb_penable = 1'b1;
      waits = 0;
      while (!apb_abort) begin
        // pready as the rising edge takes it: a reset may drop it late in the cycle, and no bench
        // event falls closer than 3 ps to a pclk edge
        #(PCLK_PERIOD / 2.0 - 0.001);
        if (!apb_abort && pready) begin
          read_data = prdata;
          error = pslverr;
          completed = 1'b1;
        end
        @(posedge pclk);
        if (apb_abort || completed) begin
          if (apb_abort)
            completed = 1'b0;
          else
            apb_complete_time = $realtime;
          // irq may follow a new IRQ_ENABLE from this edge on
          if (completed && write && !error && {address[11:2], 2'b00} == ADDRESS_IRQ_ENABLE)
            model.irq_enable = write_data;
          // the bus is released at the falling edge, away from the sampling edge
          @(negedge pclk);
          break;
        end
        @(negedge pclk);
        apb_cycle++;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %03h never completed", address));
          break;
        end
      end

      apb_psel = 1'b0;
      apb_penable = 1'b0;
      pwrite = 1'($urandom());
      paddr = 12'($urandom());
      pwdata = $urandom();
      apb_busy = 1'b0;
    endtask

    // pclk registers and addresses outside the map answer in the first access cycle,
    // except in the first access after presetn, which may wait for the reset synchronizer
    task automatic check_wait_states(bit [11:0] address, bit after_reset);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (after_reset || (word >= ADDRESS_COMMAND && word <= ADDRESS_DROP_COUNT))
        return;
      if (apb_cycle != 1)
        fail($sformatf("access to %03h took %0d access cycles", address, apb_cycle));
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0, bit now = 1'b0);
      bit [31:0] read_data;
      bit error;
      bit completed;
      apb_access(1'b1, address, data, read_data, error, completed, now);
      if (!completed) begin
        fail($sformatf("write of %03h abandoned", address));
        return;
      end
      check_wait_states(address, now);
      if (error != expect_error)
        fail($sformatf("write of %03h: pslverr %0d, expected %0d", address, error, expect_error));
      if (error)
        return;
      case (address)
        ADDRESS_CONFIG: model.config_register = data;
        ADDRESS_BASE: model.base_register = data;
        ADDRESS_IRQ_ENABLE: model.irq_enable = data;
        ADDRESS_STATUS: begin
          if (data[8])
            model.done = 1'b0;
          if (data[9])
            model.error = 1'b0;
        end
        default: ;
      endcase
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0, input bit now = 1'b0);
      bit error;
      bit completed;
      apb_access(1'b0, address, 32'd0, data, error, completed, now);
      if (completed)
        check_wait_states(address, now);
      if (!completed)
        fail($sformatf("read of %03h abandoned", address));
      else if (error != expect_error)
        fail($sformatf("read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
    endtask

    task automatic check_register(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      read_register(address, data);
      if (data != expected)
        fail($sformatf("%s: register %03h read %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic check_register_bits(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string what);
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) != expected)
        fail($sformatf("%s: register %03h read %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    endtask

    // Every register whose value the model defines, with the clk side idle.
    task automatic check_registers(string what);
      bit [11:0] addresses [$];
      bit [31:0] expected;
      bit known;
      addresses = '{ADDRESS_STATUS, ADDRESS_COLUMN_BASE, ADDRESS_SAMPLE_MIN, ADDRESS_SAMPLE_MAX,
                    ADDRESS_SAMPLE_COUNT, ADDRESS_TUPLE_COUNT, ADDRESS_GROUP_COUNT, ADDRESS_DROP_COUNT,
                    ADDRESS_COMMAND, ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_BASE, ADDRESS_IRQ_ENABLE};
      foreach (addresses[i]) begin
        expected = model.register_value(addresses[i], known);
        if (known)
          check_register(addresses[i], expected, what);
      end
    endtask

    task automatic check_irq(string what);
      repeat (3)
        @(posedge pclk);
      #(PCLK_SAMPLE);
      if (irq != model.irq_level())
        fail($sformatf("%s: irq %0d, expected %0d (STATUS %08h IRQ_ENABLE %0h)", what, irq, model.irq_level(),
                       model.status_value(), model.irq_enable));
    endtask

    // irq stays low while both enables are clear
    task automatic irq_step();
      string during;
      if (model.irq_enable[1:0] != 2'b00 || !presetn)
        irq_quiet_cycles = 0;
      else if (irq_quiet_cycles < 4)
        irq_quiet_cycles++;
      else if (irq) begin
        during = "";
        if (apb_busy && pwrite && paddr == ADDRESS_IRQ_ENABLE)
          during = " (during a write of IRQ_ENABLE)";
        fail({"irq high with IRQ_ENABLE clear", during});
      end
    endtask

    task automatic wait_pclk(int cycles);
      repeat (cycles)
        @(negedge pclk);
    endtask

    task automatic wait_clk(int cycles);
      repeat (cycles)
        @(negedge clk);
    endtask

    // COLUMN SEQUENCE
    task automatic setup_column(column_plan plan);
      write_register(ADDRESS_CONFIG, plan.config_value);
      write_register(ADDRESS_BASE, plan.base_value);
    endtask

    task automatic queue_beats(beat_t beats[$], bit pass, int gaps[$] = {});
      foreach (beats[i]) begin
        source_queue.push_back(beats[i]);
        source_pass.push_back(pass);
        source_gap.push_back((i < gaps.size()) ? gaps[i] : 0);
      end
    endtask

    task automatic queue_column(column_plan plan);
      if (plan.config_value[2:1] == MODE_SAMPLE)
        queue_beats(plan.sample_beats, 1'b0);
      queue_beats(plan.aggregate_beats, 1'b1, plan.aggregate_gaps);
    endtask

    task automatic open_column();
      if (!model.start())
        fail("bench: START with the model busy");
      start_open = 1'b1;
      for (int bank = 0; bank < BANKS; bank++)
        bank_free[bank] = 0;
      issue_log.delete();
      accept_cycles.delete();
      sample_last_seen = 1'b0;
      decide_measured = 1'b0;
      aggregate_started = 1'b0;
      aggregate_tuples = 0;
    endtask

    task automatic start_column();
      open_column();
      write_register(ADDRESS_COMMAND, 32'd1);
    endtask

    // Polls STATUS until DONE; the state must move forward through the sequence.
    task automatic wait_done(string what, int poll_gap = 8);
      bit [31:0] status;
      int order;
      int previous_order;
      longint start_cycle;

      previous_order = 0;
      start_cycle = cycle;
      forever begin
        wait_pclk($urandom_range(1, poll_gap));
        read_register(ADDRESS_STATUS, status);
        if (status[8]) begin
          if (status[3:0] != STATE_IDLE)
            fail($sformatf("%s: DONE with STATE %0d", what, status[3:0]));
          if (columns_drained != columns_expected)
            fail($sformatf("%s: DONE before the last result beat", what));
          break;
        end
        case (status[3:0])
          STATE_SAMPLE: order = 1;
          STATE_DECIDE: order = 2;
          STATE_AGGREGATE: order = 3;
          STATE_FLUSH: order = 4;
          STATE_DRAIN: order = 5;
          default: order = -1;
        endcase
        if (order < 0 || order < previous_order)
          fail($sformatf("%s: STATUS %08h out of sequence", what, status));
        if (model.base_mode != MODE_SAMPLE && (order == 1 || order == 2))
          fail($sformatf("%s: STATUS %08h shows sampling with BASE_MODE %0d", what, status, model.base_mode));
        previous_order = order;
        if (cycle - start_cycle > 100000) begin
          fail($sformatf("%s: no DONE", what));
          finish_bench();
        end
      end
    endtask

    task automatic finish_column(string what);
      wait_done(what);
      if (expected_queue.size() != 0 || source_queue.size() != 0)
        fail($sformatf("%s: column ended with %0d groups and %0d beats outstanding", what, expected_queue.size(),
                       source_queue.size()));
      check_registers(what);
      check_irq(what);
    endtask

    task automatic run_column(column_plan plan, string what);
      setup_column(plan);
      queue_column(plan);
      start_column();
      finish_column(what);
    endtask

    task automatic clear_status();
      write_register(ADDRESS_STATUS, 32'h0000_0300);
    endtask

    // STIMULUS
    function automatic bit [63:0] random_value();
      case ($urandom_range(4))
        0: return {$urandom(), $urandom()};
        1: return 64'($urandom_range(1000));
        2: return -64'($urandom_range(1000));
        3: return {$urandom(), ($urandom_range(1) == 1) ? 32'h8000_0000 : 32'h7FFF_FFFF};
        default: return {32'd0, $urandom()};
      endcase
    endfunction

    function automatic beat_t make_beat(bit [31:0] keys [4], bit [3:0] mask, bit last);
      beat_t beat;
      beat = random_beat();
      for (int lane = 0; lane < 4; lane++) begin
        beat.key[32 * lane +: 32] = keys[lane];
        beat.value[64 * lane +: 64] = random_value();
      end
      beat.mask = mask;
      beat.last = last;
      return beat;
    endfunction

    function automatic bit [3:0] random_mask(int full_percent);
      if ($urandom_range(99) < full_percent)
        return 4'hF;
      return 4'($urandom());
    endfunction

    // Beats from a list of keys, four a beat in order, the last one marked.
    function automatic void beats_from_keys(bit [31:0] keys [$], ref beat_t beats[$], input int full_percent = 100);
      bit [31:0] lane_keys [4];
      bit [3:0] mask;
      int index;
      index = 0;
      while (index < keys.size()) begin
        mask = random_mask(full_percent);
        for (int lane = 0; lane < 4; lane++) begin
          lane_keys[lane] = $urandom();
          if (mask[lane]) begin
            if (index < keys.size())
              lane_keys[lane] = keys[index];
            else
              mask[lane] = 1'b0;
            index++;
          end
        end
        beats.push_back(make_beat(lane_keys, mask, 1'b0));
      end
      if (beats.size() == 0)
        beats.push_back(make_beat(lane_keys, 4'h0, 1'b0));
      beats[beats.size() - 1].last = 1'b1;
    endfunction

    function automatic bit [31:0] key_with_hash(bit [6:0] hash);
      bit [31:0] key;
      key = {$urandom()} & 32'hFFFF_FF80;
      key[6:0] = overflow_hash(key) ^ hash;
      return key;
    endfunction

    function automatic void shuffle_keys(ref bit [31:0] keys [$]);
      bit [31:0] swap;
      int other;
      for (int i = keys.size() - 1; i > 0; i--) begin
        other = $urandom_range(i);
        swap = keys[i];
        keys[i] = keys[other];
        keys[other] = swap;
      end
    endfunction

    function automatic bit [31:0] far_key(bit [31:0] anchor);
      bit [31:0] key;
      do
        key = $urandom();
      while ((key - anchor + 32'd16384) < 32'd36864);
      return key;
    endfunction

    // A column drawn from one of several key distributions.
    function automatic column_plan random_plan(int tuples, int kind);
      column_plan plan;
      bit [31:0] keys [$];
      bit [31:0] sample_keys [$];
      bit [31:0] outliers [$];
      bit [31:0] anchor;
      bit [31:0] second;
      int width;
      int stride;
      int outlier_percent;
      int full_percent;
      bit [1:0] mode;
      bit [7:0] shares [5];

      plan = new();
      shares = '{8'h00, 8'h20, 8'h80, 8'hC0, 8'hFF};
      case ($urandom_range(9))
        0: anchor = 32'hFFFF_FFFF - $urandom_range(1500);
        1: anchor = $urandom_range(1500);
        default: anchor = $urandom();
      endcase
      width = $urandom_range(1, 1024);
      outlier_percent = 0;
      case ($urandom_range(3))
        1: outlier_percent = 1;
        2: outlier_percent = 5;
        3: outlier_percent = 20;
        default: ;
      endcase
      repeat ($urandom_range(1, 100))
        outliers.push_back(far_key(anchor));
      second = anchor + 32'($urandom_range(1024, 5000));
      stride = 8 << $urandom_range(2);

      for (int n = 0; n < tuples; n++) begin
        case (kind)
          // dense range with outliers
          0: keys.push_back(($urandom_range(99) < outlier_percent) ? outliers[$urandom_range(outliers.size() - 1)]
                                                                    : anchor + 32'($urandom_range(width - 1)));
          // two clusters
          1: keys.push_back(($urandom_range(2) == 0) ? second + 32'($urandom_range(width / 2))
                                                     : anchor + 32'($urandom_range(width - 1)));
          // wide range
          2: keys.push_back(anchor + 32'($urandom_range(5000)));
          // small key set, many duplicates
          3: keys.push_back(outliers[$urandom_range(outliers.size() > 8 ? 7 : outliers.size() - 1)] + 32'($urandom_range(1)));
          // strided keys
          4: keys.push_back(anchor + 32'(n * stride % 1024));
          // unrelated keys
          default: keys.push_back($urandom());
        endcase
      end

      mode = 2'($urandom_range(9) < 6 ? 0 : $urandom_range(3));
      plan.config_value = {16'd0, shares[$urandom_range(4)], 5'd0, mode, 1'($urandom())};
      plan.base_value = anchor + 32'($urandom_range(64)) - 32'd32;
      full_percent = ($urandom_range(3) == 0) ? 50 : 95;

      // sample pass: the column, a prefix of it, or a fresh draw in another order
      case ($urandom_range(2))
        0: sample_keys = keys;
        1: for (int n = 0; n < keys.size() / 3 + 1 && n < keys.size(); n++)
             sample_keys.push_back(keys[n]);
        default: begin
          sample_keys = keys;
          shuffle_keys(sample_keys);
        end
      endcase
      beats_from_keys(sample_keys, plan.sample_beats, full_percent);
      beats_from_keys(keys, plan.aggregate_beats, full_percent);
      return plan;
    endfunction

    function automatic column_plan forced_plan(bit [31:0] keys [$], bit [31:0] base, bit agg_max);
      column_plan plan;
      plan = new();
      plan.config_value = {16'd0, 8'h80, 5'd0, MODE_FORCED, agg_max};
      plan.base_value = base;
      beats_from_keys(keys, plan.aggregate_beats);
      return plan;
    endfunction

    function automatic column_plan sampled_plan(bit [31:0] sample_keys [$], bit [31:0] keys [$], bit [7:0] share, bit agg_max);
      column_plan plan;
      plan = new();
      plan.config_value = {16'd0, share, 5'd0, MODE_SAMPLE, agg_max};
      plan.base_value = $urandom();
      beats_from_keys(sample_keys, plan.sample_beats);
      beats_from_keys(keys, plan.aggregate_beats);
      return plan;
    endfunction

    function automatic column_plan hash_plan(bit [31:0] keys [$], bit agg_max, bit [1:0] mode = MODE_HASH);
      column_plan plan;
      plan = new();
      plan.config_value = {16'd0, 8'h80, 5'd0, mode, agg_max};
      plan.base_value = $urandom();
      beats_from_keys(keys, plan.aggregate_beats);
      return plan;
    endfunction

    task automatic random_traffic();
      if (hold_always) begin
        steady_traffic();
        return;
      end
      source_hold = $urandom_range(3) == 0;
      source_gap_percent = source_hold ? 0 : $urandom_range(60);
      source_garbage_percent = $urandom_range(100);
      sink_steady = $urandom_range(2) == 0;
      sink_ready_percent = $urandom_range(20, 100);
    endtask

    task automatic steady_traffic();
      source_hold = 1'b1;
      source_gap_percent = 0;
      sink_steady = 1'b1;
    endtask

    // RESETS
    task automatic assert_clk_reset();
      rst_n = 1'b0;
      clk_reset_fall_time = $realtime;
      grace_edge = cycle + 1;
      clk_flush_request = 1'b1;
    endtask

    task automatic release_clk_reset();
      rst_n = 1'b1;
      clk_reset_rise_time = $realtime;
    endtask

    // rst_n for four clk cycles, asserted away from a rising edge. In test mode nothing stretches
    // rst_n for the pclk side, so it is held for four pclk cycles there.
    task automatic clk_reset_pulse();
      @(negedge clk);
      #(clk_period * (($urandom_range(1) == 1) ? $urandom_range(52, 90) : $urandom_range(5, 45)) / 100.0);
      assert_clk_reset();
      #(test_mode ? 4.0 * PCLK_PERIOD : 4.0 * clk_period);
      release_clk_reset();
    endtask

    // presetn for four pclk cycles, from offset after a falling edge of pclk, or when offset is
    // negative from a random time between a falling and a rising edge
    task automatic apb_reset_pulse(bit with_clk_reset = 1'b0, real offset = -1.0);
      @(negedge pclk);
      if (offset < 0.0)
        #(PCLK_PERIOD * $urandom_range(1, 80) / 200.0);
      else
        #(offset);
      presetn = 1'b0;
      apb_reset_fall_time = $realtime;
      model.reset_apb();
      if (with_clk_reset)
        assert_clk_reset();
      #(4.0 * PCLK_PERIOD);
      presetn = 1'b1;
      if (with_clk_reset)
        release_clk_reset();
    endtask

    // A STATUS read waits for the init sweep, so it never returns STATE INIT. After a failure the
    // task reads on until the sweep ends, so that the run goes on from IDLE.
    task automatic check_not_init(string what, inout bit [31:0] status);
      int polls;
      if (status[3:0] != STATE_INIT)
        return;
      fail($sformatf("%s: STATUS %08h after a reset, but a STATUS read waits for the init sweep, so STATE never reads INIT",
                     what, status));
      polls = 0;
      while (status[3:0] == STATE_INIT) begin
        polls++;
        if (polls > 100) begin
          fail($sformatf("%s: init sweep never ended", what));
          break;
        end
        read_register(ADDRESS_STATUS, status);
      end
    endtask

    // STATUS after a reset that leaves no column running
    task automatic wait_idle(string what);
      bit [31:0] status;
      read_register(ADDRESS_STATUS, status);
      check_not_init(what, status);
      if (status[3:0] != STATE_IDLE)
        fail($sformatf("%s: STATUS %08h after a reset, expected STATE IDLE", what, status));
    endtask

    // Register values after a clk reset, with the APB registers as the model holds them.
    task automatic check_after_clk_reset(string what);
      wait_idle(what);
      check_registers(what);
      check_register(ADDRESS_STATUS, STATUS_RESET, what);
      check_irq(what);
    endtask

    // TESTS
    task automatic test_registers();
      bit [31:0] data;
      bit [11:0] outside [3];
      check_register(ADDRESS_ID, ID_VALUE, "reset values");
      check_register(ADDRESS_CONFIG, CONFIG_RESET, "reset values");
      check_register(ADDRESS_BASE, 32'd0, "reset values");
      check_register(ADDRESS_IRQ_ENABLE, 32'd0, "reset values");
      check_registers("reset values");
      check_register(ADDRESS_STATUS, STATUS_RESET, "reset values");

      // byte address bits 1:0 are ignored
      check_register(ADDRESS_ID + 12'd3, ID_VALUE, "address bits 1:0");

      write_register(ADDRESS_CONFIG, 32'h0000_5A07);
      write_register(ADDRESS_BASE, 32'hDEAD_BEEF);
      write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0003);
      check_registers("read back");
      write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0000);

      // addresses outside the map
      outside = '{12'h034, 12'h100, 12'hFFC};
      foreach (outside[i]) begin
        read_register(outside[i], data, 1'b1);
        if (data != 32'd0)
          fail($sformatf("read outside the map returned %08h", data));
        write_register(outside[i], 32'hFFFF_FFFF, 1'b1);
      end
      check_registers("after writes outside the map");

      // STATUS bits other than DONE and ERROR are not written
      write_register(ADDRESS_STATUS, 32'hFFFF_FCFF);
      check_register(ADDRESS_STATUS, STATUS_RESET, "STATUS write");
    endtask

    task automatic test_same_key();
      column_plan plan;
      bit [31:0] lane_keys [4];
      bit [31:0] outlier;

      // one key in all lanes, beat after beat, direct and outlier
      outlier = 32'h0BAD_F00D;
      plan = new();
      plan.config_value = 32'h0000_8002;
      plan.base_value = 32'h0001_0000;
      for (int n = 0; n < 64; n++) begin
        lane_keys = (n % 16 < 8) ? '{32'h0001_0005, 32'h0001_0005, 32'h0001_0005, 32'h0001_0005}
                                 : '{outlier, outlier, outlier, outlier};
        plan.aggregate_beats.push_back(make_beat(lane_keys, (n % 5 == 0) ? 4'hB : 4'hF, n == 63));
      end
      run_column(plan, "same key in all lanes, MIN");

      // the same key in consecutive beats, with other keys around it
      plan = new();
      plan.config_value = 32'h0000_8003;
      plan.base_value = 32'h0001_0000;
      for (int n = 0; n < 200; n++) begin
        lane_keys[0] = 32'h0001_0123;
        lane_keys[1] = (n % 2 == 1) ? outlier : 32'h0001_0000 + 32'($urandom_range(1023));
        lane_keys[2] = (n % 3 != 0) ? outlier + 32'd1 : 32'h0001_0123;
        lane_keys[3] = 32'h0001_0123 + 32'd8 * 32'(n % 4);
        plan.aggregate_beats.push_back(make_beat(lane_keys, 4'hF, n == 199));
      end
      run_column(plan, "same key in consecutive beats, MAX");

      // equal keys in masked-off lanes are not folded
      plan = new();
      plan.config_value = 32'h0000_8002;
      plan.base_value = 32'h0;
      for (int n = 0; n < 40; n++) begin
        lane_keys = '{32'd7, 32'd7, outlier, outlier};
        plan.aggregate_beats.push_back(make_beat(lane_keys, 4'($urandom()), n == 39));
      end
      run_column(plan, "equal keys under a partial mask");
    endtask

    task automatic test_stride();
      bit [31:0] keys [$];
      for (int n = 0; n < 512; n++)
        keys.push_back(32'h0000_4000 + 32'(8 * (n % 128)));
      run_column(forced_plan(keys, 32'h0000_4000, 1'b1), "stride-8 keys in bank 0");
      keys.delete();
      for (int n = 0; n < 512; n++)
        keys.push_back(32'h0000_4003 + 32'(8 * ($urandom_range(127))));
      run_column(forced_plan(keys, 32'h0000_4000, 1'b0), "random rows of bank 3");
    endtask

    task automatic test_base_choice();
      bit [31:0] keys [$];
      bit [31:0] sample [$];
      bit [31:0] base;

      // dense range across a 1,024-key boundary
      for (int k = 1536; k <= 2559; k++)
        keys.push_back(32'(k));
      sample = keys;
      shuffle_keys(sample);
      shuffle_keys(keys);
      run_column(sampled_plan(sample, keys, 8'h80, 1'b0), "range 1536 to 2559");
      check_register(ADDRESS_COLUMN_BASE, 32'd1536, "range 1536 to 2559");
      boundary_range(1536, 0, 32'd0, "range 1536 to 2559 sampled in order");
      boundary_range(1536, 1, 32'd2300, "range 1536 to 2559, vote 0 back to zero on block 0, then key 2300 moves it to block 1");
      boundary_range(1536, 2, 32'd2300, "range 1536 to 2559, vote 0 back to zero on block 1, then key 2300");
      boundary_range(2560, 0, 32'd0, "range 2560 to 3583 sampled in order");
      boundary_range(2560, 1, 32'd3300, "range 2560 to 3583, vote 1 back to zero on block 1, then key 3300 moves it to block 2");
      boundary_range(2560, 2, 32'd3300, "range 2560 to 3583, vote 1 back to zero on block 2, then key 3300");

      // outlier as the first sampled key, range off a 64-key boundary
      keys.delete();
      for (int k = 0; k < 1000; k++)
        keys.push_back(32'h0070_0000 + 32'd37 + 32'(k));
      sample = keys;
      shuffle_keys(sample);
      sample.push_front(32'h9000_0001);
      keys.push_back(32'h9000_0001);
      run_column(sampled_plan(sample, keys, 8'h80, 1'b1), "outlier first, range off a 64-key boundary");

      // range off a 64-key boundary, sampled in order
      keys.delete();
      for (int k = 0; k < 1024; k++)
        keys.push_back(32'h0000_2000 + 32'd21 + 32'(k));
      run_column(sampled_plan(keys, keys, 8'h80, 1'b0), "range at offset 21");
      check_register(ADDRESS_COLUMN_BASE, 32'h0000_2015, "range at offset 21");

      // range wrapping past the top of the key space
      keys.delete();
      for (int k = -400; k < 600; k++)
        keys.push_back(32'(k));
      shuffle_keys(keys);
      run_column(sampled_plan(keys, keys, 8'h80, 1'b1), "range across 2^32");
      check_register(ADDRESS_COLUMN_BASE, 32'hFFFF_FE70, "range across 2^32");

      // wide spread: densest run when the share allows it, hash-only when not
      keys.delete();
      for (int k = 10100; k < 11100; k++)
        keys.push_back(32'(k));
      for (int k = 11100; k < 13000; k += 40)
        keys.push_back(32'(k));
      run_column(sampled_plan(keys, keys, 8'h40, 1'b0), "densest run");
      check_register(ADDRESS_COLUMN_BASE, 32'd10112, "densest run");
      run_column(sampled_plan(keys, keys, 8'hFF, 1'b0), "densest run below the share");
      check_register_bits(ADDRESS_STATUS, 32'h0000_011F, 32'h0000_0111, "densest run below the share");

      // two clusters with a vote that loses its candidate
      keys.delete();
      sample.delete();
      for (int n = 0; n < 600; n++)
        sample.push_back(32'h0300_0000 + 32'($urandom_range(700)));
      for (int n = 0; n < 700; n++)
        sample.push_back(32'h0300_1800 + 32'($urandom_range(900)));
      for (int n = 0; n < 200; n++)
        sample.push_back(32'h0300_0000 + 32'($urandom_range(700)));
      keys = sample;
      shuffle_keys(keys);
      run_column(sampled_plan(sample, keys, 8'h60, 1'b0), "two clusters");

      // two equal runs of buckets: the lower one wins
      keys.delete();
      sample.delete();
      base = 32'h0123_0000 - 32'd1024;
      for (int n = 0; n < 100; n++)
        sample.push_back(base + 32'd2880 + 32'(n % 64));
      for (int n = 0; n < 100; n++)
        sample.push_back(base + 32'd320 + 32'(n % 64));
      keys = sample;
      shuffle_keys(keys);
      run_column(sampled_plan(sample, keys, 8'h80, 1'b0), "equal runs");
      check_register(ADDRESS_COLUMN_BASE, base + 32'd320, "equal runs");

      // a bucket past its 16-bit limit: 70,000 keys count as 65,535, below the share
      keys.delete();
      sample.delete();
      for (int n = 0; n < 70000; n++)
        sample.push_back(32'h0200_0010);
      for (int n = 0; n < 100; n++)
        sample.push_back(32'h0200_0A00 + 32'(n));
      for (int n = 0; n < 200; n++)
        keys.push_back(sample[69900 + n]);
      run_column(sampled_plan(sample, keys, 8'd250, 1'b1), "histogram limit");
      check_register_bits(ADDRESS_STATUS, 32'h0000_001F, 32'h0000_0011, "histogram limit");

      // forced base near the top of the key space, keys on both sides
      keys.delete();
      base = 32'hFFFF_FF00;
      for (int n = 0; n < 800; n++)
        keys.push_back(base - 32'd100 + 32'($urandom_range(1300)));
      run_column(forced_plan(keys, base, 1'b1), "forced base across 2^32");
    endtask

    // The dense range low to low + 1,023 crosses a 1,024-key boundary, so one vote splits it
    // between a lower and an upper block: vote 0 for a low of 1,536, vote 1 for 2,560. The other
    // vote holds the whole range in one block, so the base must be low and no group may go to
    // overflow. Orders of the sample: 0 in order, which brings the split vote back to count zero
    // on the lower block at the last key; 1 and 2 alternate between the halves and end with
    // last_key, from the upper half, after the split vote is back at count zero. With 1 the lower
    // half leads, so last_key makes the upper block the candidate and clears the split vote's
    // window, which then holds last_key alone; with 2 the upper half leads and the upper block
    // stays the candidate.
    task automatic boundary_range(int low, int order, bit [31:0] last_key, string what);
      column_plan plan;
      gbu_model scratch;
      bit [31:0] sample [$];
      bit [31:0] keys [$];
      bit [31:0] lower [$];
      bit [31:0] upper [$];
      bit [20:0] lower_block;
      bit [20:0] block_before;
      int v;

      v = (low == 1536) ? 0 : 1;
      lower_block = 21'((low + 1024 * v) / 2048);
      for (int k = low; k < low + 1024; k++) begin
        keys.push_back(32'(k));
        if (k < low + 512)
          lower.push_back(32'(k));
        else
          upper.push_back(32'(k));
      end
      if (order == 0)
        sample = keys;
      else begin
        shuffle_keys(lower);
        shuffle_keys(upper);
        for (int n = 0; n < 512; n++) begin
          sample.push_back((order == 1) ? lower[n] : upper[n]);
          sample.push_back((order == 1) ? upper[n] : lower[n]);
        end
        sample.push_back(last_key);
      end

      // the reference model must show the split vote at count zero on the intended block before
      // the last key, and after it the window that the order gives
      scratch = new();
      scratch.config_register = 32'h0000_8000;
      void'(scratch.start());
      for (int n = 0; n < sample.size() - 1; n++)
        scratch.sample_key(sample[n]);
      block_before = (order == 2) ? lower_block + 21'd1 : lower_block;
      if (order != 0 && (scratch.vote_count[v] != 32'd0 || scratch.vote_block[v] != block_before))
        fail($sformatf("bench: %s leaves vote %0d at count %0d on block %0d", what, v, scratch.vote_count[v],
                       scratch.vote_block[v]));
      scratch.sample_key(sample[sample.size() - 1]);
      if (order == 0 && (scratch.vote_count[v] != 32'd0 || scratch.vote_block[v] != lower_block))
        fail($sformatf("bench: %s leaves vote %0d at count %0d on block %0d", what, v, scratch.vote_count[v],
                       scratch.vote_block[v]));
      if (order == 1 && (scratch.vote_block[v] != lower_block + 21'd1 || scratch.window_low[v] != scratch.window_high[v]))
        fail($sformatf("bench: %s does not clear the window of vote %0d at the last key", what, v));

      if ($urandom_range(1) == 1)
        shuffle_keys(keys);
      plan = sampled_plan(sample, keys, 8'h80, 1'($urandom()));
      run_column(plan, what);
      check_register(ADDRESS_COLUMN_BASE, 32'(low), what);
      if (model.hash_only || model.column_base != 32'(low))
        fail($sformatf("bench: %s gives base %08h in the reference model", what, model.column_base));
    endtask

    task automatic test_hash_only();
      bit [31:0] keys [$];
      bit [31:0] pool [$];
      repeat (120)
        pool.push_back($urandom());
      for (int n = 0; n < 1200; n++)
        keys.push_back(pool[$urandom_range(pool.size() - 1)]);
      run_column(hash_plan(keys, 1'b0, MODE_HASH), "hash-only, BASE_MODE 2");
      run_column(hash_plan(keys, 1'b1, 2'd3), "hash-only, BASE_MODE 3");
    endtask

    task automatic test_empty();
      column_plan plan;
      bit [31:0] none [$];
      bit [31:0] keys [$];

      plan = forced_plan(none, 32'd0, 1'b0);
      run_column(plan, "empty forced column");

      plan = sampled_plan(none, none, 8'h80, 1'b0);
      run_column(plan, "empty sampled column");
      check_register(ADDRESS_STATUS, 32'h0000_0111, "empty sampled column");

      // hash-only in both codes, a forced base away from zero, and keys sampled but none aggregated
      plan = hash_plan(none, 1'b1, MODE_HASH);
      run_column(plan, "empty hash-only column, BASE_MODE 2");
      check_register(ADDRESS_STATUS, 32'h0000_0111, "empty hash-only column, BASE_MODE 2");
      plan = hash_plan(none, 1'b0, 2'd3);
      run_column(plan, "empty hash-only column, BASE_MODE 3");
      check_register(ADDRESS_STATUS, 32'h0000_0111, "empty hash-only column, BASE_MODE 3");
      plan = forced_plan(none, 32'hFFFF_FE00, 1'b1);
      run_column(plan, "empty forced column near 2^32");
      check_register(ADDRESS_STATUS, 32'h0000_0101, "empty forced column near 2^32");
      for (int k = 0; k < 300; k++)
        keys.push_back(32'h0009_0000 + 32'($urandom_range(700)));
      plan = sampled_plan(keys, none, 8'h80, 1'b0);
      run_column(plan, "sampled keys, empty aggregation pass");
      check_register(ADDRESS_STATUS, 32'h0000_0101, "sampled keys, empty aggregation pass");
      foreach (plan.aggregate_beats[i])
        if (plan.aggregate_beats[i].mask != 4'h0 || !plan.aggregate_beats[i].last || plan.aggregate_beats.size() != 1)
          fail("bench: empty aggregation pass is not one beat with mask 0 and tuple_last");

      // empty beats around a few tuples
      plan = new();
      plan.config_value = 32'h0000_8002;
      plan.base_value = 32'd0;
      for (int n = 0; n < 30; n++)
        plan.aggregate_beats.push_back(make_beat('{32'd1, 32'd2, 32'd3, 32'd4}, (n == 10) ? 4'h4 : 4'h0, n == 29));
      run_column(plan, "empty beats");
    endtask

    task automatic test_busy_start();
      column_plan plan;
      bit [31:0] keys [$];

      for (int n = 0; n < 1500; n++)
        keys.push_back(32'h0005_0000 + 32'($urandom_range(1023)));
      plan = sampled_plan(keys, keys, 8'h80, 1'b0);
      setup_column(plan);
      write_register(ADDRESS_IRQ_ENABLE, 32'd1);

      // SAMPLE
      source_enable = 1'b0;
      queue_beats(plan.sample_beats, 1'b0);
      start_column();
      check_register(ADDRESS_STATUS, 32'h0000_0002, "START while sampling");
      write_register(ADDRESS_COMMAND, 32'd1, 1'b1);
      source_enable = 1'b1;

      // AGGREGATE, with a new configuration written for the next column
      wait (source_queue.size() == 0);
      wait_pclk(20);
      check_register(ADDRESS_STATUS, 32'h0000_0004, "START while aggregating");
      write_register(ADDRESS_COMMAND, 32'd1, 1'b1);
      write_register(ADDRESS_CONFIG, 32'h0000_2003);
      write_register(ADDRESS_BASE, 32'h0005_0000);
      queue_beats(plan.aggregate_beats, 1'b1);

      // DRAIN, stalled by result_ready
      sink_stall = 1'b1;
      wait (source_queue.size() == 0);
      wait (result_valid);
      wait_pclk(5);
      check_register(ADDRESS_STATUS, 32'h0000_0006, "START while draining");
      write_register(ADDRESS_COMMAND, 32'd1, 1'b1);
      if (irq)
        fail("irq before DONE");
      sink_stall = 1'b0;
      finish_column("START while busy");

      // DONE clears by writing one, and the next column takes the new configuration
      write_register(ADDRESS_STATUS, 32'h0000_0100);
      check_irq("DONE cleared");
      check_register(ADDRESS_STATUS, STATUS_RESET, "DONE cleared");
      plan = new();
      plan.config_value = model.config_register;
      plan.base_value = model.base_register;
      beats_from_keys(keys, plan.aggregate_beats);
      queue_column(plan);
      start_column();
      finish_column("configuration written while busy");
      write_register(ADDRESS_IRQ_ENABLE, 32'd0);
    endtask

    task automatic test_result_rate();
      bit [31:0] keys [$];
      int gaps;
      for (int k = 0; k < 1024; k++)
        keys.push_back(32'h0002_0000 + 32'(k));
      shuffle_keys(keys);
      for (int n = 0; n < 100; n++)
        keys.push_back(32'h0002_0000 + 32'($urandom_range(1023)));
      steady_traffic();
      result_cycles.delete();
      record_result_cycles = 1'b1;
      run_column(forced_plan(keys, 32'h0002_0000, 1'b0), "full direct table, result_ready high");
      record_result_cycles = 1'b0;
      // the last group may wait while the 264 empty overflow entries behind it are read
      gaps = 0;
      for (int i = 1; i < 1023; i++)
        if (result_cycles[i] != result_cycles[i - 1] + 1)
          gaps++;
      if (gaps != 0 || result_cycles[1023] - result_cycles[1022] > 265)
        fail($sformatf("1,024 direct groups with result_ready high took %0d cycles, %0d gaps",
                       result_cycles[1023] - result_cycles[0] + 1, gaps));
    endtask

    task automatic test_hold_across_passes();
      bit [31:0] keys [$];
      steady_traffic();
      sink_steady = 1'b0;
      sink_ready_percent = 70;
      for (int n = 0; n < 2000; n++)
        keys.push_back(32'h0100_0200 + 32'($urandom_range(800)));
      run_column(sampled_plan(keys, keys, 8'h80, 1'b1), "tuple_valid held across passes");
      run_column(sampled_plan(keys[0:99], keys, 8'h80, 1'b0), "tuple_valid held, short sample");
      $display("DECIDE gap %0d cycles", decide_gap_max);
    endtask

    task automatic test_directed();
      int failures;
      failures = model_self_test();
      if (failures != 0)
        fail($sformatf("reference model self-test: %0d failures", failures));

      random_traffic();
      test_registers();
      random_traffic();
      test_same_key();
      random_traffic();
      test_fold_compare();
      random_traffic();
      test_fold_sets();
      random_traffic();
      test_stride();
      random_traffic();
      test_base_choice();
      random_traffic();
      test_hash_only();
      random_traffic();
      test_empty();
      random_traffic();
      test_busy_start();
      test_result_rate();
      test_hold_across_passes();
      test_lanes();
    endtask

    // OVERFLOW TIMING
    // A key new to the column with home pair `pair` in overflow bank `bank`, outside the direct
    // range from base
    function automatic bit [31:0] new_outlier(int bank, int pair, bit [31:0] base, ref bit [31:0] used [$]);
      bit [31:0] key;
      bit fresh;
      do begin
        key = key_with_hash({6'(pair % 64), 1'(bank)});
        fresh = key - base >= 32'd1024;
        foreach (used[i])
          if (used[i] == key)
            fresh = 1'b0;
      end while (!fresh);
      used.push_back(key);
      return key;
    endfunction

    // A direct key in each of three different direct banks
    function automatic void direct_triple(bit [31:0] base, ref bit [31:0] keys [3]);
      int banks [8];
      int other;
      int swap;
      for (int bank = 0; bank < 8; bank++)
        banks[bank] = bank;
      for (int i = 7; i > 0; i--) begin
        other = $urandom_range(i);
        swap = banks[i];
        banks[i] = banks[other];
        banks[other] = swap;
      end
      for (int i = 0; i < 3; i++)
        keys[i] = base + 32'(8 * $urandom_range(127) + banks[i]);
    endfunction

    // Beats for a timeline of one overflow bank with one entry a cycle: a key issues in that
    // cycle, -1 leaves the bank idle. Each key gets a beat of its own in a random lane, taken one
    // cycle after the beat before, with tuple_valid low for each idle entry. In direct mode the
    // other lanes hold keys of three different direct banks; in hash-only mode every present lane
    // goes to the overflow banks, so they are masked off. With packed set, up to four different
    // keys between idle entries share a beat, which the crossbar issues one a cycle in lane order.
    function automatic void timeline_beats(longint timeline [$], bit hash_mode, bit packed_beats, bit [31:0] base,
                                           ref beat_t beats [$], ref int gaps [$]);
      bit [31:0] lane_keys [4];
      bit [31:0] direct_keys [3];
      bit [3:0] mask;
      bit repeated;
      int gap;
      int lane;
      int filled;

      gap = 0;
      filled = 0;
      mask = 4'h0;
      foreach (timeline[i]) begin
        repeated = 1'b0;
        for (int n = 0; n < filled; n++)
          if (timeline[i] >= 0 && lane_keys[n] == 32'(timeline[i]))
            repeated = 1'b1;
        if (filled > 0 && (timeline[i] < 0 || filled == 4 || repeated || !packed_beats)) begin
          beats.push_back(make_beat(lane_keys, mask, 1'b0));
          gaps.push_back(gap);
          gap = 0;
          filled = 0;
        end
        if (timeline[i] < 0) begin
          gap++;
          continue;
        end
        if (packed_beats) begin
          if (filled == 0) begin
            mask = 4'h0;
            for (int n = 0; n < 4; n++)
              lane_keys[n] = $urandom();
          end
          lane_keys[filled] = 32'(timeline[i]);
          mask[filled] = 1'b1;
          filled++;
        end
        else begin
          direct_triple(base, direct_keys);
          lane = $urandom_range(3);
          for (int n = 0, other = 0; n < 4; n++)
            if (n != lane) begin
              lane_keys[n] = direct_keys[other];
              other++;
            end
          lane_keys[lane] = 32'(timeline[i]);
          mask = hash_mode ? (4'd1 << lane) : 4'hF;
          filled = 1;
        end
      end
      if (filled > 0) begin
        beats.push_back(make_beat(lane_keys, mask, 1'b0));
        gaps.push_back(gap);
      end
      beats[beats.size() - 1].last = 1'b1;
    endfunction

    // The issue edges of the bank's overflow updates against the timeline (exact when each key
    // had a beat of its own), and the spacings from each key's first issue, which claims its
    // slot, to its second issue. Every timeline column must repeat a new key 1, 2, 3 and 4 cycles
    // after its claim.
    task automatic check_timeline(longint timeline [$], int bank, bit exact, string what);
      int position [$];
      issue_t issued [$];
      bit [7:0] spacings;
      int first;
      int seen;
      longint spacing;
      string list;

      foreach (timeline[i])
        if (timeline[i] >= 0)
          position.push_back(i);
      foreach (issue_log[i])
        if (issue_log[i].bank == DIRECT_BANKS + bank)
          issued.push_back(issue_log[i]);
      if (issued.size() != position.size()) begin
        fail($sformatf("bench: %s issued %0d updates at overflow bank %0d, the timeline has %0d", what, issued.size(),
                       bank, position.size()));
        return;
      end
      spacings = 8'd0;
      foreach (issued[i]) begin
        if (issued[i].key != 32'(timeline[position[i]]))
          fail($sformatf("bench: %s issued key %08h in place of %08h", what, issued[i].key, timeline[position[i]]));
        if (exact && i > 0 && issued[i].issued - issued[i - 1].issued != longint'(position[i] - position[i - 1]))
          fail($sformatf("bench: %s issued update %0d %0d cycles after the one before, the timeline gives %0d", what, i,
                         issued[i].issued - issued[i - 1].issued, position[i] - position[i - 1]));
        first = -1;
        seen = 0;
        for (int j = 0; j < i; j++)
          if (issued[j].key == issued[i].key) begin
            if (first < 0)
              first = j;
            seen++;
          end
        if (seen == 1) begin
          spacing = issued[i].issued - issued[first].issued;
          if (spacing < 8)
            spacings[spacing] = 1'b1;
        end
      end
      if (model.drop_count != 0)
        fail($sformatf("bench: %s dropped %0d tuples", what, model.drop_count));
      list = "";
      for (int s = 1; s < 8; s++)
        if (spacings[s])
          list = {list, $sformatf(" %0d", s)};
      $display("%s: %0d overflow updates, new keys repeated after%s cycles", what, issued.size(), list);
      if (exact && spacings[4:1] != 4'hF)
        fail($sformatf("bench: %s does not repeat a new key 1, 2, 3 and 4 cycles after its claim", what));
    endtask

    // Runs a timeline column on overflow bank `bank`, in hash-only mode or in direct mode with a
    // forced base
    task automatic timeline_column(longint timeline [$], int bank, bit hash_mode, bit packed_beats, bit [31:0] base,
                                   string what);
      column_plan plan;
      plan = new();
      plan.config_value = {16'd0, 8'h80, 5'd0, hash_mode ? MODE_HASH : MODE_FORCED, 1'($urandom())};
      plan.base_value = base;
      timeline_beats(timeline, hash_mode, packed_beats, base, plan.aggregate_beats, plan.aggregate_gaps);
      steady_traffic();
      run_column(plan, what);
      check_timeline(timeline, bank, !packed_beats, what);
    endtask

    // One new key repeated s cycles after its claim for s = 1 to 4, in three settings for each s:
    // (1) the cycles between hold new keys of the same home pair and of the pair after it, which
    // take the other slots of the window, and are repeated in turn; (2) the cycles between are
    // idle; (3) the key lands in the second pair of its window, behind two keys claimed earlier,
    // with new keys of the pairs after it in between. The home pair of (3) is even for odd s, so
    // its second pair is in flip-flops for some s and in macro K for the others.
    function automatic void single_timeline(int bank, bit [31:0] base, ref longint timeline [$]);
      bit [31:0] used [$];
      bit [31:0] fillers [3];
      bit [31:0] key;
      int pair;

      for (int s = 1; s <= 4; s++) begin
        pair = 7 * (s - 1);

        // (1)
        key = new_outlier(bank, pair, base, used);
        fillers[0] = new_outlier(bank, pair, base, used);
        fillers[1] = new_outlier(bank, pair + 1, base, used);
        fillers[2] = new_outlier(bank, pair, base, used);
        timeline.push_back(key);
        for (int n = 0; n < s - 1; n++)
          timeline.push_back(fillers[n]);
        timeline.push_back(key);
        for (int n = 0; n < s - 1; n++)
          timeline.push_back(fillers[n]);
        repeat (4)
          timeline.push_back(-1);

        // (2)
        key = new_outlier(bank, pair + 3, base, used);
        timeline.push_back(key);
        repeat (s - 1)
          timeline.push_back(-1);
        timeline.push_back(key);
        repeat (4)
          timeline.push_back(-1);

        // (3)
        timeline.push_back(new_outlier(bank, pair + 4, base, used));
        timeline.push_back(new_outlier(bank, pair + 4, base, used));
        repeat (3)
          timeline.push_back(-1);
        key = new_outlier(bank, pair + 4, base, used);
        fillers[0] = new_outlier(bank, pair + 5, base, used);
        fillers[1] = new_outlier(bank, pair + 5, base, used);
        fillers[2] = new_outlier(bank, pair + 6, base, used);
        timeline.push_back(key);
        for (int n = 0; n < s - 1; n++)
          timeline.push_back(fillers[n]);
        timeline.push_back(key);
        for (int n = 0; n < s - 1; n++)
          timeline.push_back(fillers[n]);
        repeat (4)
          timeline.push_back(-1);
      end
    endfunction

    // Two new keys A and B claim the two slots of one row of macro K back to back, with s - 1
    // new keys of the pairs after them in between, then come again as A, B or as B, A, for s = 1
    // to 4. With an even home pair the row holds the home pair; with an odd home pair two keys
    // claimed earlier fill the home pair (in flip-flops) and A and B take the even pair after it.
    function automatic void row_timeline(int bank, bit odd, bit [31:0] base, ref longint timeline [$]);
      bit [31:0] used [$];
      bit [31:0] fillers [3];
      bit [31:0] first_key;
      bit [31:0] second_key;
      int pair;

      pair = odd ? 1 : 0;
      for (int s = 1; s <= 4; s++)
        for (int order = 0; order < 2; order++) begin
          if (odd) begin
            timeline.push_back(new_outlier(bank, pair, base, used));
            timeline.push_back(new_outlier(bank, pair, base, used));
            repeat (3)
              timeline.push_back(-1);
            fillers[0] = new_outlier(bank, pair + 1, base, used);
            fillers[1] = new_outlier(bank, pair + 1, base, used);
            fillers[2] = new_outlier(bank, pair + 2, base, used);
          end
          else
            fillers[0] = new_outlier(bank, pair, base, used);
            fillers[1] = new_outlier(bank, pair + 1, base, used);
            fillers[2] = new_outlier(bank, pair + 1, base, used);
          first_key = new_outlier(bank, pair, base, used);
          second_key = new_outlier(bank, pair, base, used);
          timeline.push_back(first_key);
          timeline.push_back(second_key);
          for (int n = 0; n < s - 1; n++)
            timeline.push_back(fillers[n]);
          timeline.push_back((order == 0) ? first_key : second_key);
          timeline.push_back((order == 0) ? second_key : first_key);
          for (int n = 0; n < s - 1; n++)
            timeline.push_back(fillers[n]);
          repeat (4)
            timeline.push_back(-1);
          pair += 4;
        end
    endfunction

    task automatic test_overflow_spacing();
      longint timeline [$];
      bit [31:0] base;
      string mode_name;
      string beat_name;
      string parity_name;

      for (int hash_mode = 1; hash_mode >= 0; hash_mode--)
        for (int packed_beats = 0; packed_beats <= hash_mode; packed_beats++)
          for (int bank = 0; bank < 2; bank++) begin
            base = 32'h0035_0000 + 32'(1024 * $urandom_range(255));
            mode_name = (hash_mode == 1) ? "hash-only" : "direct mode";
            beat_name = (packed_beats == 1) ? ", keys packed four a beat" : "";
            timeline.delete();
            single_timeline(bank, base, timeline);
            timeline_column(timeline, bank, 1'(hash_mode), 1'(packed_beats), base,
                            $sformatf("new key repeated, %s, overflow bank %0d%s", mode_name, bank, beat_name));
            for (int odd = 0; odd < 2; odd++) begin
              parity_name = (odd == 1) ? "odd" : "even";
              timeline.delete();
              row_timeline(bank, 1'(odd), base, timeline);
              timeline_column(timeline, bank, 1'(hash_mode), 1'(packed_beats), base,
                              $sformatf("two new keys claim one K row, %s home pair, %s, overflow bank %0d%s",
                                        parity_name, mode_name, bank, beat_name));
            end
          end
    endtask

    // Keys that live in the second pair of their window (two keys of the same home pair claimed
    // first), sent in every beat in turn with three direct keys of three different direct banks,
    // with tuple_valid held high. Every beat charges one update to each overflow bank and to three
    // direct banks, so the admission rule takes a beat every cycle.
    task automatic spilled_column(int bank, int pairs [$], string what);
      column_plan plan;
      gbu_model scratch;
      update_t scratch_updates [$];
      longint timeline [$];
      bit [31:0] used [$];
      bit [31:0] spilled [$];
      bit [31:0] direct_keys [3];
      bit [31:0] lane_keys [4];
      bit [31:0] base;
      int setup_beats;
      int lane;
      int stream_beats;
      longint cycles;
      real rate;

      base = 32'h0058_0000 + 32'(1024 * $urandom_range(255));
      foreach (pairs[i]) begin
        timeline.push_back(new_outlier(bank, pairs[i], base, used));
        timeline.push_back(new_outlier(bank, pairs[i], base, used));
        spilled.push_back(new_outlier(bank, pairs[i], base, used));
        timeline.push_back(spilled[i]);
      end
      plan = new();
      plan.config_value = {16'd0, 8'h80, 5'd0, MODE_FORCED, 1'($urandom())};
      plan.base_value = base;
      timeline_beats(timeline, 1'b0, 1'b0, base, plan.aggregate_beats, plan.aggregate_gaps);
      plan.aggregate_beats[plan.aggregate_beats.size() - 1].last = 1'b0;
      setup_beats = plan.aggregate_beats.size();

      // the reference model must place each spilled key in the first slot of its second pair
      scratch = new();
      scratch.config_register = plan.config_value;
      scratch.base_register = base;
      void'(scratch.start());
      foreach (plan.aggregate_beats[i])
        scratch.aggregate_beat(plan.aggregate_beats[i], scratch_updates);
      foreach (pairs[i])
        if (!scratch.slot_valid[bank][2 * ((pairs[i] + 1) % 64)] || scratch.slot_key[bank][2 * ((pairs[i] + 1) % 64)] != spilled[i])
          fail($sformatf("bench: %s: key %08h is not in the second pair of its window", what, spilled[i]));

      stream_beats = 300;
      for (int n = 0; n < stream_beats; n++) begin
        direct_triple(base, direct_keys);
        lane = $urandom_range(3);
        for (int m = 0, other = 0; m < 4; m++)
          if (m != lane) begin
            lane_keys[m] = direct_keys[other];
            other++;
          end
        lane_keys[lane] = spilled[n % spilled.size()];
        plan.aggregate_beats.push_back(make_beat(lane_keys, 4'hF, n == stream_beats - 1));
      end
      steady_traffic();
      run_column(plan, what);

      cycles = accept_cycles[accept_cycles.size() - 1] - accept_cycles[setup_beats] + 1;
      rate = real'(4 * stream_beats) / real'(cycles);
      $display("%s: %0d tuples in %0d cycles, %0.2f tuples a cycle", what, 4 * stream_beats, cycles, rate);
      if (accept_cycles.size() != setup_beats + stream_beats)
        fail($sformatf("bench: %s took %0d beats, not %0d", what, accept_cycles.size(), setup_beats + stream_beats));
      if (rate < 3.5)
        fail($sformatf("%s: %0.2f tuples a cycle, below 3.5", what, rate));
    endtask

    task automatic test_spilled_streams();
      int even_pair;
      int odd_pair;
      string parity_name;
      for (int bank = 0; bank < 2; bank++) begin
        even_pair = 2 * $urandom_range(10, 20);
        odd_pair = 2 * $urandom_range(21, 30) + 1;
        parity_name = (bank == 0) ? "even" : "odd";
        spilled_column(bank, '{(bank == 0) ? even_pair : odd_pair},
                       $sformatf("spilled key every beat, overflow bank %0d, %s home pair", bank, parity_name));
        spilled_column(bank, '{even_pair, odd_pair},
                       $sformatf("two spilled keys in turn, overflow bank %0d", bank));
      end
    endtask

    task automatic test_table_full();
      bit [31:0] keys [$];
      bit [31:0] same_hash [$];
      column_plan plan;
      bit [31:0] lane_keys [4];
      int waited;

      // eight keys of one hash fill the window and the stash; three more drop
      for (int n = 0; n < 11; n++)
        same_hash.push_back(key_with_hash(7'd6));
      plan = new();
      plan.config_value = 32'h0000_8004;
      plan.base_value = 32'd0;
      // neighbouring pairs first, so that slots of pair 3 are taken by pair 2
      for (int lane = 0; lane < 3; lane++)
        lane_keys[lane] = key_with_hash(7'd4);
      lane_keys[3] = key_with_hash(7'd9);
      plan.aggregate_beats.push_back(make_beat(lane_keys, 4'hF, 1'b0));
      for (int n = 0; n < 11; n++) begin
        lane_keys = '{same_hash[n], same_hash[n], same_hash[n / 2], same_hash[(n + 3) % 11]};
        plan.aggregate_beats.push_back(make_beat(lane_keys, 4'hF, 1'b0));
      end
      for (int n = 0; n < 300; n++) begin
        for (int lane = 0; lane < 4; lane++)
          lane_keys[lane] = same_hash[$urandom_range(10)];
        lane_keys[2] = key_with_hash(7'($urandom_range(127)));
        plan.aggregate_beats.push_back(make_beat(lane_keys, 4'($urandom()), n == 299));
      end
      write_register(ADDRESS_IRQ_ENABLE, 32'd2);
      random_traffic();
      sink_stall = 1'b1;
      setup_column(plan);
      queue_column(plan);
      start_column();

      // ERROR reaches irq while the drain is held
      waited = 0;
      while (!irq && waited < 2000) begin
        @(negedge pclk);
        waited++;
      end
      if (!irq)
        fail("irq did not follow ERROR");
      if (model.drop_count == 0)
        fail("bench: the table-full column dropped nothing");
      sink_stall = 1'b0;
      finish_column("table full");

      // clearing ERROR drops irq with DONE still set
      write_register(ADDRESS_STATUS, 32'h0000_0200);
      check_irq("ERROR cleared");
      check_register(ADDRESS_STATUS, 32'h0000_0111, "ERROR cleared");
      write_register(ADDRESS_IRQ_ENABLE, 32'd3);
      check_irq("DONE enabled");

      // START clears ERROR and the counters
      keys.delete();
      for (int n = 0; n < 40; n++)
        keys.push_back(same_hash[n % 4]);
      run_column(hash_plan(keys, 1'b1), "after table full");
      write_register(ADDRESS_IRQ_ENABLE, 32'd0);

      // outliers of a direct column all in overflow bank 1
      keys.delete();
      for (int n = 0; n < 2000; n++)
        keys.push_back(($urandom_range(3) == 0) ? key_with_hash(7'(2 * $urandom_range(5) + 1))
                                                : 32'h0040_0000 + 32'($urandom_range(1023)));
      random_traffic();
      run_column(forced_plan(keys, 32'h0040_0000, 1'b0), "outliers in one overflow bank");

      // 64 outlier keys around a dense range
      same_hash.delete();
      repeat (64)
        same_hash.push_back(far_key(32'h0600_0000));
      keys.delete();
      for (int n = 0; n < 3000; n++)
        keys.push_back(($urandom_range(19) == 0) ? same_hash[$urandom_range(63)] : 32'h0600_0000 + 32'($urandom_range(1023)));
      random_traffic();
      run_column(sampled_plan(keys, keys, 8'h80, 1'b1), "64 outlier keys");

      // many distinct keys in hash-only mode
      keys.delete();
      for (int n = 0; n < 1500; n++)
        keys.push_back(key_with_hash(7'($urandom_range(31))));
      random_traffic();
      run_column(hash_plan(keys, 1'b0), "colliding hashes");
    endtask

    task automatic test_random(int columns, int kind_low, int kind_high, int tuples_max);
      column_plan plan;
      for (int n = 0; n < columns; n++) begin
        random_traffic();
        plan = random_plan($urandom_range(tuples_max), $urandom_range(kind_high, kind_low));
        if ($urandom_range(3) == 0)
          write_register(ADDRESS_IRQ_ENABLE, 32'($urandom_range(3)));
        run_column(plan, $sformatf("random column %0d", n));
        if ($urandom_range(1) == 1)
          clear_status();
      end
    endtask

    task automatic test_workload();
      column_plan plan;
      bit [31:0] keys [$];
      bit [31:0] outliers [$];
      bit [31:0] anchor;
      real figure;

      anchor = 32'h0012_3400 + 32'($urandom_range(4096));
      repeat (64)
        outliers.push_back(far_key(anchor));
      for (int n = 0; n < 16000; n++)
        keys.push_back(($urandom_range(99) < 5) ? outliers[$urandom_range(63)] : anchor + 32'($urandom_range(1023)));
      plan = sampled_plan(keys, keys, 8'h80, 1'b0);
      steady_traffic();
      run_column(plan, "workload");
      figure = real'(aggregate_tuples) / real'(aggregate_last_cycle - aggregate_first_cycle + 1);
      $display("workload: %0d tuples in %0d cycles, base %08h, %0d dropped", aggregate_tuples,
               aggregate_last_cycle - aggregate_first_cycle + 1, model.column_base, model.drop_count);
      $display("FIGURE tuples_per_cycle %0.2f", figure);
      if (figure < 3.0)
        fail($sformatf("sustained rate %0.2f tuples a cycle, below 3.0", figure));
    endtask

    // Moves the running column to a random point before a reset.
    task automatic wait_random_point();
      int point;
      int target;
      point = $urandom_range(5);
      case (point)
        0: wait_clk($urandom_range(1, 40));
        1: begin
          target = $urandom_range(1, 60);
          while (source_queue.size() > 0 && source_pass[0] == 1'b0 && target > 0) begin
            @(negedge clk);
            target--;
          end
        end
        2: wait (source_queue.size() == 0 || source_pass[0] == 1'b1);
        3: wait (source_queue.size() == 0);
        4: wait (expected_queue.size() > 0 && result_valid);
        default: wait (source_queue.size() == 0 && expected_queue.size() == 0 && !start_open);
      endcase
      wait_clk($urandom_range(20));
    endtask

    task automatic test_reset_random(bit clk_side, bit apb_side, int rounds);
      column_plan plan;
      bit [31:0] data;
      string what;

      for (int n = 0; n < rounds; n++) begin
        what = $sformatf("reset round %0d", n);
        random_traffic();
        source_garbage_percent = 100;
        plan = random_plan($urandom_range(10, 800), $urandom_range(5));
        if ($urandom_range(1) == 1)
          write_register(ADDRESS_IRQ_ENABLE, 32'($urandom_range(1, 3)));
        setup_column(plan);
        queue_column(plan);
        start_column();
        wait_random_point();

        if (clk_side && apb_side) begin
          apb_reset_pulse(1'b1);
          // first cycle after both resets, with the read waiting for the init sweep
          read_register(ADDRESS_STATUS, data, 1'b0, 1'b1);
          check_not_init(what, data);
          if (data != STATUS_RESET)
            fail($sformatf("%s: STATUS %08h in the first access after both resets, expected %08h", what, data, STATUS_RESET));
          check_register(ADDRESS_CONFIG, CONFIG_RESET, what);
          check_after_clk_reset(what);
        end
        else if (clk_side) begin
          clk_reset_pulse();
          // first pclk cycle after rst_n
          if (pclk)
            @(negedge pclk);
          if ($urandom_range(1) == 1) begin
            read_register(ADDRESS_STATUS, data, 1'b0, 1'b1);
            check_not_init(what, data);
            if (data != STATUS_RESET)
              fail($sformatf("%s: STATUS %08h in the first access after rst_n, expected %08h", what, data, STATUS_RESET));
            check_register(ADDRESS_CONFIG, model.config_register, what);
            check_after_clk_reset(what);
          end
          else begin
            // START in the first cycle waits for the init sweep
            plan = random_plan($urandom_range(10, 300), $urandom_range(5));
            plan.config_value = model.config_register;
            plan.base_value = model.base_register;
            queue_column(plan);
            open_column();
            write_register(ADDRESS_COMMAND, 32'd1, 1'b0, 1'b1);
            if (apb_complete_time < clk_reset_rise_time + 128.0 * clk_period)
              fail($sformatf("%s: START completed before the init sweep ended", what));
            finish_column(what);
          end
        end
        else begin
          apb_reset_pulse();
          // first cycle after presetn: the column runs on
          read_register(ADDRESS_CONFIG, data, 1'b0, 1'b1);
          if (data != CONFIG_RESET)
            fail($sformatf("%s: CONFIG %08h in the first access after presetn", what, data));
          check_register(ADDRESS_IRQ_ENABLE, 32'd0, what);
          check_register(ADDRESS_BASE, 32'd0, what);
          finish_column(what);
        end

        // the unit works on from the reset state
        if ($urandom_range(1) == 1)
          clear_status();
        random_traffic();
        run_column(random_plan($urandom_range(10, 500), $urandom_range(5)), {what, ", next column"});
      end
    endtask

    // A reset in one pclk cycle of a clk-domain access: reset kind 0 rst_n, 1 presetn,
    // 2 both; the access is a STATUS read or START. A reset_offset of zero or more places presetn
    // that long after the falling edge of pclk that follows the start of cycle reset_cycle. With
    // quiet set, the bus stays idle until the init sweep has ended.
    task automatic reset_in_access(int reset_kind, bit start_access, int reset_cycle, real reset_offset = -1.0,
                                   bit quiet = 1'b0);
      bit [31:0] data;
      bit [31:0] status;
      bit [31:0] old_status;
      bit error;
      bit completed;
      bit early;
      column_plan plan;
      string what;
      string reset_name;
      string access_name;

      reset_name = "both resets";
      if (reset_kind == 0)
        reset_name = "rst_n";
      if (reset_kind == 1)
        reset_name = "presetn";
      access_name = start_access ? "START" : "a STATUS read";
      what = $sformatf("%s in cycle %0d of %s", reset_name, reset_cycle, access_name);
      if (reset_offset >= 0.0)
        what = $sformatf("%s, %0.1f ns after the falling edge", what, reset_offset);

      // a finished column, so that STATUS differs from its reset value
      plan = forced_plan('{32'd1, 32'd2, 32'd3}, 32'd0, 1'b0);
      run_column(plan, {what, ", setup"});
      write_register(ADDRESS_CONFIG, CONFIG_RESET);
      write_register(ADDRESS_BASE, 32'd0);
      old_status = model.status_value();
      start_uncertain = start_access;

      fork
        apb_access(start_access, start_access ? ADDRESS_COMMAND : ADDRESS_STATUS, 32'd1, data, error, completed);
        begin
          wait (apb_busy);
          while (apb_busy && apb_cycle < reset_cycle)
            @(negedge pclk);
          #(PCLK_PERIOD * $urandom_range(999) / 1000.0);
          case (reset_kind)
            0: clk_reset_pulse();
            1: apb_reset_pulse(1'b0, reset_offset);
            default: apb_reset_pulse(1'b1, reset_offset);
          endcase
        end
      join

      // a completion this close to rst_n may carry the state from before it; in test mode the
      // pclk side sees rst_n at once, so only a completion before it does
      early = completed && apb_complete_time < clk_reset_fall_time + (test_mode ? 0.0 : 3.0 * PCLK_PERIOD);
      if (reset_kind == 0) begin
        if (!completed)
          fail({what, ": access abandoned"});
        else if (error)
          fail({what, ": pslverr"});
        else if (early) begin
          if (!start_access && data != old_status && data != STATUS_RESET)
            fail($sformatf("%s: read %08h", what, data));
        end
        else begin
          if (apb_complete_time < clk_reset_rise_time + 128.0 * clk_period)
            fail({what, ": completed before the init sweep ended"});
          if (!start_access && data != STATUS_RESET)
            fail($sformatf("%s: read %08h, expected %08h", what, data, STATUS_RESET));
        end
      end
      else if (completed && apb_complete_time > apb_reset_fall_time) begin
        fail({what, ": access completed through presetn"});
      end
      else if (completed && error) begin
        fail({what, ": pslverr"});
      end

      // first access after the reset
      if (quiet)
        wait_pclk(30);
      read_register(ADDRESS_STATUS, status, 1'b0, reset_kind != 0);
      if (reset_kind != 0)
        check_register(ADDRESS_IRQ_ENABLE, 32'd0, what);
      check_not_init(what, status);
      read_register(ADDRESS_STATUS, status);
      start_uncertain = 1'b0;

      if (start_access && status[3:0] == STATE_SAMPLE) begin
        // START was taken and survived: run the column out
        if (reset_kind == 2)
          fail({what, ": START taken through both resets"});
        if (reset_kind == 0 && completed && apb_complete_time < clk_reset_fall_time)
          fail({what, ": START taken again after rst_n"});
        plan = sampled_plan('{32'd5}, '{32'd5, 32'd6}, 8'h80, 1'b0);
        plan.config_value = CONFIG_RESET;
        open_column();
        queue_column(plan);
        finish_column(what);
      end
      else begin
        if (reset_kind == 0 && start_access && !early)
          fail($sformatf("%s: START completed after the init sweep but STATUS is %08h", what, status));
        if (reset_kind == 1 && status != old_status)
          fail($sformatf("%s: STATUS %08h after presetn, expected %08h", what, status, old_status));
        check_registers(what);
      end
      check_irq(what);
      clear_status();
    endtask

    task automatic test_reset_access();
      bit [31:0] data;
      bit error;
      bit completed;

      // length of an undisturbed access
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, data, error, completed);
      apb_normal_cycles = apb_cycle;
      $display("STATUS read: %0d pclk cycles", apb_normal_cycles + 1);
      steady_traffic();
      source_garbage_percent = 100;
      for (int reset_kind = 0; reset_kind < 3; reset_kind++)
        for (int start_access = 0; start_access < 2; start_access++)
          for (int reset_cycle = 0; reset_cycle <= apb_normal_cycles + 1; reset_cycle++)
            reset_in_access(reset_kind, 1'(start_access), reset_cycle);

      // both resets in the first nanoseconds after the rising edge at which START leaves for the
      // clk side, before the clk side can take it, and no access until the init sweep has ended
      for (int step = 0; step < 4; step++)
        reset_in_access(2, 1'b1, 0, 0.5 * PCLK_PERIOD + 0.2 + 0.4 * step, 1'b1);
    endtask

    // STREAM PORTS AT RST_N
    // A transfer is open on one stream port after clk edge E: port 0 a beat in AGGREGATE, port 1
    // a group in DRAIN with result_ready high, port 2 the same with result_ready low. rst_n falls
    // offset into the cycle after E and is held for four cycles. The port must close from the
    // assertion of rst_n, so nothing is taken at E + 1 (specification, Resets).
    task automatic reset_at_handshake(int port, real offset, string what);
      bit [31:0] keys [$];
      bit [31:0] base;
      column_plan plan;
      realtime edge_time;
      realtime fall_time;
      bit open;
      int edges;

      base = 32'h0063_0000 + 32'(1024 * $urandom_range(255));
      for (int n = 0; n < 600; n++)
        keys.push_back(base + 32'($urandom_range(1023)));
      plan = forced_plan(keys, base, 1'($urandom()));
      steady_traffic();
      sink_stall = port == 2;
      setup_column(plan);
      queue_column(plan);
      start_column();

      // an edge after which the transfer is open for the whole cycle
      open = 1'b0;
      edges = 0;
      while (!open && edges < 20000) begin
        @(posedge clk);
        #(0.001);
        if (port == 0)
          open = tuple_valid && tuple_ready && source_queue.size() > 4;
        else
          open = result_valid && (port == 2 || expected_queue.size() > 4);
        edges++;
      end
      if (!open) begin
        fail($sformatf("%s: no open transfer to reset", what));
        finish_bench();
      end
      edge_time = $realtime - 0.001;

      #(edge_time + offset - $realtime);
      assert_clk_reset();
      fall_time = $realtime;

      // the port as the next edge takes it
      #(edge_time + clk_period - 0.001 - $realtime);
      if (port == 0 && tuple_valid && tuple_ready)
        fail($sformatf("%s: tuple_ready high at the first clk edge after rst_n fell, so a beat is taken in reset", what));
      if (port != 0 && result_valid && result_ready)
        fail($sformatf("%s: result_valid high at the first clk edge after rst_n fell, so a group is taken in reset", what));
      else if (port != 0 && result_valid)
        fail($sformatf("%s: result_valid high at the first clk edge after rst_n fell, so a group is offered in reset", what));

      #(fall_time + 4.0 * clk_period - $realtime);
      release_clk_reset();
      sink_stall = 1'b0;
      check_after_clk_reset(what);
    endtask

    task automatic test_reset_handshakes();
      string names [3];
      real low;
      real high;
      names = '{"beat in AGGREGATE", "group in DRAIN, result_ready high", "group in DRAIN, result_ready low"};
      // rst_n in each quarter of the cycle, away from the falling edge of clk
      for (int port = 0; port < 3; port++)
        for (int quarter = 0; quarter < 4; quarter++) begin
          low = (quarter < 2) ? 0.02 + 0.225 * quarter : 0.53 + 0.225 * (quarter - 2);
          high = low + 0.225;
          reset_at_handshake(port, clk_period * (low + (high - low) * $urandom_range(1000) / 1000.0),
                             $sformatf("rst_n in quarter %0d of the cycle after a %s", quarter, names[port]));
        end
    endtask

    // APB ACCESS AT PRESETN
    // presetn falls offset into the cycle that completes an access, after the pclk edge P at which
    // pready rose. The master is outside the reset and keeps psel and penable to P + 1. pready must
    // be low from the assertion of presetn, so the access does not complete in reset
    // (specification, Resets).
    task automatic reset_at_completion(bit write, bit [11:0] address, bit [31:0] write_data, real offset, string what);
      bit [31:0] data;
      realtime ready_edge;
      realtime fall_time;
      bit found;
      int waits;

      // setup phase
      @(negedge pclk);
      apb_hold_bus = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = write ? write_data : $urandom();

      // the edge after which pready is high
      found = 1'b0;
      waits = 0;
      while (!found && waits <= APB_TIMEOUT) begin
        @(posedge pclk);
        #(0.001);
        found = pready;
        if (!found) begin
          @(negedge pclk);
          apb_penable = 1'b1;
          waits++;
        end
      end
      if (!found) begin
        fail($sformatf("%s: access never completed", what));
        finish_bench();
      end
      ready_edge = $realtime - 0.001;

      // presetn inside the completing cycle, while the master raises penable at the falling edge
      fork
        begin
          #(ready_edge + offset - $realtime);
          presetn = 1'b0;
          fall_time = $realtime;
          apb_reset_fall_time = fall_time;
          model.reset_apb();
        end
        begin
          @(negedge pclk);
          apb_penable = 1'b1;
        end
      join

      // pready as the next edge takes it
      #(ready_edge + PCLK_PERIOD - 0.001 - $realtime);
      if (pready)
        fail($sformatf("%s: pready high at the first pclk edge after presetn fell, so the access completes in reset", what));
      @(posedge pclk);
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_hold_bus = 1'b0;
      pwrite = 1'($urandom());
      paddr = 12'($urandom());
      pwdata = $urandom();

      #(fall_time + 4.0 * PCLK_PERIOD - $realtime);
      presetn = 1'b1;

      // the clk side had answered, so a STATUS write has acted
      if (write && address == ADDRESS_STATUS) begin
        if (write_data[8])
          model.done = 1'b0;
        if (write_data[9])
          model.error = 1'b0;
      end

      // first access after the reset, then every register
      read_register(ADDRESS_CONFIG, data, 1'b0, 1'b1);
      if (data != CONFIG_RESET)
        fail($sformatf("%s: CONFIG %08h in the first access after presetn", what, data));
      check_registers(what);
      check_irq(what);
    endtask

    task automatic test_reset_completion();
      bit write [$];
      bit [11:0] addresses [$];
      bit [31:0] data;
      real offset;
      string kind;
      string what;

      // a finished column, so that DONE is set for the STATUS write
      steady_traffic();
      run_column(forced_plan('{32'd1, 32'd2, 32'd3}, 32'd0, 1'b0), "column before presetn in a completing access");

      write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
      addresses = '{ADDRESS_CONFIG, ADDRESS_CONFIG, ADDRESS_BASE, ADDRESS_BASE, ADDRESS_ID, ADDRESS_IRQ_ENABLE,
                    ADDRESS_IRQ_ENABLE, 12'hFFC, 12'h034, ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_DROP_COUNT};
      foreach (addresses[i]) begin
        // APB registers away from their reset values, so that the reset shows
        write_register(ADDRESS_CONFIG, {16'd0, 8'($urandom()), 5'd0, 3'($urandom())});
        write_register(ADDRESS_BASE, $urandom() | 32'd1);
        write_register(ADDRESS_IRQ_ENABLE, 32'($urandom_range(1, 3)));
        if (write[i] && addresses[i] == ADDRESS_STATUS)
          data = 32'h0000_0300;
        else if (addresses[i] == ADDRESS_CONFIG)
          data = {16'd0, 8'($urandom()), 5'd0, 3'($urandom())};
        else
          data = $urandom();
        // spread over the cycle, away from the falling edge of pclk
        offset = PCLK_PERIOD * (0.02 + 0.96 * (real'(i) + $urandom_range(1000) / 1000.0) / real'(addresses.size()));
        if (offset > 0.47 * PCLK_PERIOD && offset < 0.5 * PCLK_PERIOD)
          offset = 0.47 * PCLK_PERIOD;
        if (offset >= 0.5 * PCLK_PERIOD && offset < 0.53 * PCLK_PERIOD)
          offset = 0.53 * PCLK_PERIOD;
        kind = "read";
        if (write[i])
          kind = "write";
        what = $sformatf("presetn %0.2f ns into the completing cycle of a %s of %03h", offset, kind, addresses[i]);
        reset_at_completion(write[i], addresses[i], data, offset, what);
      end
    endtask

    // START AT THE END OF THE INIT SWEEP
    // CONFIG (MAX, forced base) and BASE are written, and a START waits through rst_n and the init
    // sweep. presetn falls inside the clk cycle that ends at edge count after the release of rst_n,
    // with a pclk edge between the fall and that clk edge. The rounds move that edge across the one
    // at which the sweep ends and the waiting START is taken. A START may be taken only with the
    // CONFIG and BASE written before it (specification, Resets; interface, Where requests meet).
    task automatic waiting_start_round(int count, string what);
      column_plan plan;
      bit [31:0] keys [$];
      bit [31:0] config_value;
      bit [31:0] base;
      bit [31:0] status;
      bit [31:0] data;
      bit error;
      bit completed;
      realtime pclk_edge;
      realtime clk_edge;
      realtime release_time;

      config_value = 32'h0000_8003;
      base = 32'h0058_0000 + 32'(1024 * $urandom_range(255)) + 32'($urandom_range(1023));
      write_register(ADDRESS_CONFIG, config_value);
      write_register(ADDRESS_BASE, base);

      // the pclk edge inside the cycle, 20 pclk cycles ahead, and the clk edge before it
      @(posedge pclk);
      pclk_edge = $realtime + 20.0 * PCLK_PERIOD;
      clk_edge = clk_rise_time + $floor((pclk_edge - clk_rise_time) / clk_period) * clk_period;
      if (pclk_edge - clk_edge < 0.004) begin
        fail($sformatf("%s: pclk and clk edges coincide", what));
        return;
      end
      release_time = clk_edge - (real'(count) - 0.25) * clk_period;

      // rst_n for six cycles, START written in it or in the sweep, then presetn
      #(release_time - 6.0 * clk_period - $realtime);
      assert_clk_reset();
      start_uncertain = 1'b1;
      fork
        apb_access(1'b1, ADDRESS_COMMAND, 32'd1, data, error, completed);
        begin
          #(release_time - $realtime);
          release_clk_reset();
          #((clk_edge + pclk_edge) / 2.0 - $realtime);
          presetn = 1'b0;
          apb_reset_fall_time = $realtime;
          model.reset_apb();
          #(4.0 * PCLK_PERIOD);
          presetn = 1'b1;
        end
      join
      if (completed && apb_complete_time > apb_reset_fall_time)
        fail({what, ": START completed through presetn"});

      // first access after presetn, then the outcome
      read_register(ADDRESS_STATUS, status, 1'b0, 1'b1);
      check_not_init(what, status);
      read_register(ADDRESS_STATUS, status);
      case (status[3:0])
        STATE_AGGREGATE: begin
          // taken with the written CONFIG and BASE
          model.config_register = config_value;
          model.base_register = base;
          open_column();
          model.reset_apb();
          start_uncertain = 1'b0;
          for (int n = 0; n < 200; n++)
            keys.push_back(base - 32'd100 + 32'($urandom_range(1300)));
          plan = forced_plan(keys, base, 1'b1);
          queue_column(plan);
          finish_column(what);
          check_register(ADDRESS_COLUMN_BASE, base, what);
        end
        STATE_IDLE: begin
          start_uncertain = 1'b0;
          if (status != STATUS_RESET)
            fail($sformatf("%s: STATUS %08h with no START, expected %08h", what, status, STATUS_RESET));
          check_registers(what);
        end
        default: begin
          fail($sformatf("%s: STATUS %08h after presetn, but a START may be taken only with the CONFIG %08h and BASE %08h %s",
                         what, status, config_value, base, "written before it"));
          // run out the column that the reset CONFIG gives
          if (status[3:0] == STATE_SAMPLE) begin
            open_column();
            start_uncertain = 1'b0;
            for (int n = 0; n < 200; n++)
              keys.push_back(32'h0009_0000 + 32'($urandom_range(700)));
            plan = sampled_plan(keys, keys, 8'h80, 1'b0);
            queue_column(plan);
            finish_column({what, ", column run out"});
          end
          else
            finish_bench();
        end
      endcase
      start_uncertain = 1'b0;
      check_irq(what);
      clear_status();
    endtask

    task automatic test_reset_waiting_start();
      steady_traffic();
      source_garbage_percent = 100;
      // the sweep ends at about edge 130 after the release: two synchronizer stages and 128 rows
      for (int count = 126; count <= 134; count++)
        waiting_start_round(count, $sformatf("presetn before clk edge %0d after rst_n with a START waiting", count));
    endtask

    // TEST MODE
    // With test_mode high and scan_en low the reset synchronizers are bypassed: each reset acts
    // at once, and the unit resets and works as in functional use.
    task automatic test_test_mode();
      bit [31:0] keys [$];
      bit [31:0] data;
      bit error;
      bit completed;
      int access_cycles;
      string names [3];
      string what;

      names = '{"rst_n", "presetn", "both resets"};
      steady_traffic();
      for (int kind = 0; kind < 3; kind++) begin
        what = {"test mode, ", names[kind]};

        // a finished column and APB registers away from their reset values, so that each reset shows
        keys.delete();
        for (int n = 0; n < 40; n++)
          keys.push_back(32'h0031_0000 + 32'($urandom_range(1500)));
        run_column(forced_plan(keys, 32'h0031_0100, 1'b1), {what, ", column before"});
        write_register(ADDRESS_IRQ_ENABLE, 32'd1);
        write_register(ADDRESS_CONFIG, 32'h0000_3303);
        write_register(ADDRESS_BASE, 32'h0031_0040);
        wait_pclk(2);
        test_mode = 1'b1;
        wait_pclk(2);
        check_registers({what, ", test_mode raised"});

        case (kind)
          0: clk_reset_pulse();
          1: apb_reset_pulse();
          default: apb_reset_pulse(1'b1);
        endcase
        if (kind != 0) begin
          // no synchronizer delay: the first access is served in its first access cycle
          apb_access(1'b0, ADDRESS_CONFIG, 32'd0, data, error, completed, 1'b1);
          if (!completed || error || data != CONFIG_RESET || apb_cycle != 1)
            fail($sformatf("%s: first access completed %0d, pslverr %0d, CONFIG %08h, %0d access cycles", what,
                           completed, error, data, apb_cycle));
          check_register(ADDRESS_BASE, 32'd0, what);
          check_register(ADDRESS_IRQ_ENABLE, 32'd0, what);
        end
        if (kind != 1)
          check_after_clk_reset(what);
        else
          check_registers(what);
        check_irq(what);

        // columns in test mode: a forced base and a sampled range
        keys.delete();
        for (int n = 0; n < 60; n++)
          keys.push_back(32'h0052_0000 + 32'($urandom_range(1100)));
        run_column(forced_plan(keys, 32'h0052_0020, 1'b0), {what, ", forced column"});
        keys.delete();
        for (int n = 0; n < 200; n++)
          keys.push_back(32'h0052_0137 + 32'($urandom_range(900)));
        run_column(sampled_plan(keys, keys, 8'h80, 1'b1), {what, ", sampled column"});
        write_register(ADDRESS_STATUS, 32'h0000_0300);
        check_registers({what, ", DONE cleared"});

        test_mode = 1'b0;
        wait_pclk(2);
      end

      // rst_n in each cycle of a clk-register access in test mode
      test_mode = 1'b1;
      wait_pclk(2);
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, data, error, completed);
      access_cycles = apb_cycle;
      source_garbage_percent = 100;
      for (int start_access = 0; start_access < 2; start_access++)
        for (int reset_cycle = 0; reset_cycle <= access_cycles + 1; reset_cycle++)
          reset_in_access(0, 1'(start_access), reset_cycle);
      test_mode = 1'b0;
      wait_pclk(2);

      // functional use again
      keys.delete();
      for (int n = 0; n < 100; n++)
        keys.push_back(32'h0007_7000 + 32'($urandom_range(3000)));
      run_column(sampled_plan(keys, keys, 8'h40, 1'b0), "after test mode");
    endtask

    // A column with only the checks that the sampler tests need: the result stream, STATUS and
    // COLUMN_BASE.
    task automatic run_sampler_column(column_plan plan, string what);
      setup_column(plan);
      queue_column(plan);
      start_column();
      wait_done(what);
      if (expected_queue.size() != 0 || source_queue.size() != 0)
        fail($sformatf("%s: column ended with %0d groups and %0d beats outstanding", what, expected_queue.size(),
                       source_queue.size()));
      check_register(ADDRESS_STATUS, model.status_value(), what);
      check_register(ADDRESS_COLUMN_BASE, model.column_base, what);
      check_register(ADDRESS_SAMPLE_COUNT, model.sample_count, what);
    endtask

    // SAMPLER COLUMNS
    // Keys in block far_block of both votes and one neighbouring block. They leave vote v at count
    // zero with candidate far_block and give the other vote the count 2 * pairs.
    function automatic void neutral_prefix(int v, bit [20:0] far_block, int pairs, ref bit [31:0] keys [$]);
      bit [31:0] start;
      start = {far_block, 11'd0};
      for (int n = 0; n < pairs; n++)
        keys.push_back(start + 32'($urandom_range(1023)));
      for (int n = 0; n < pairs; n++)
        keys.push_back((v == 0) ? start - 32'd1024 + 32'($urandom_range(1023))
                                : start + 32'd1024 + 32'($urandom_range(1023)));
    endfunction

    // Alternating keys of two far blocks, which leave both votes at count zero
    function automatic void neutral_pairs(bit [20:0] far_block, int pairs, ref bit [31:0] keys [$]);
      for (int n = 0; n < pairs; n++) begin
        keys.push_back({far_block, 1'b0, 10'($urandom_range(1023))});
        keys.push_back({far_block + 21'd2, 1'b0, 10'($urandom_range(1023))});
      end
    endfunction

    // Total of the 16 buckets from position in vote v's histogram
    function automatic int run_total(gbu_model scratch, int v, int position);
      int total;
      total = 0;
      for (int b = position; b < position + 16; b++)
        total += int'(scratch.histogram[v][b]);
      return total;
    endfunction

    // A sampled column whose choice hangs on every bucket of one run of vote v's histogram. The
    // run of 16 buckets from bucket position holds T keys, from low to high keys a bucket, and the
    // sample count S is 256 * m. With exact set, T * 256 == SHARE * S and every other run holds
    // fewer keys: one key less in any bucket of the run gives a hash-only column. Without it, T is
    // one key short of the share, so one key more in any bucket of the run gives a direct base.
    // The other vote is held at a count of zero or one by keys far away.
    task automatic histogram_column(int v, int position, bit exact, int low, int high, string what, int min_samples = 0);
      column_plan plan;
      gbu_model scratch;
      bit [31:0] keys [$];
      bit [31:0] block_keys [$];
      bit [31:0] other_keys [$];
      bit [31:0] aggregate_keys [$];
      bit [20:0] block;
      bit [31:0] window_start;
      bit [31:0] key;
      int counts [64];
      int in_sum;
      int out_sum;
      int need;
      int total;
      int samples;
      int multiple;
      int share;
      int remove;
      int bucket;
      int count;
      int best_other;
      bit ok;

      ok = 1'b0;
      for (int attempt = 0; attempt < 40 && !ok; attempt++) begin
        block = 21'($urandom());
        window_start = {block, 11'd0} - 32'd1024 - ((v == 1) ? 32'd1024 : 32'd0);

        // the run, a key now and then in the other buckets, and enough keys in the candidate
        // block to keep the vote on it
        for (int b = 0; b < 64; b++) begin
          if (b >= position && b < position + 16)
            counts[b] = $urandom_range(high, low);
          else
            counts[b] = ($urandom_range(3) == 0) ? 1 : 0;
        end
        in_sum = 0;
        out_sum = 0;
        for (int b = 0; b < 64; b++) begin
          if (b >= 16 && b < 48)
            in_sum += counts[b];
          else
            out_sum += counts[b];
        end
        need = out_sum + 2 - in_sum;
        bucket = $urandom_range(16, 47);
        while (need > 0) begin
          if (bucket < position || bucket >= position + 16) begin
            counts[bucket]++;
            need--;
          end
          bucket = (bucket == 47) ? 16 : bucket + 1;
        end

        // S = 256 * m, at least twice the keys of the window
        total = 0;
        samples = 0;
        for (int b = 0; b < 64; b++) begin
          samples += counts[b];
          if (b >= position && b < position + 16)
            total += counts[b];
        end
        multiple = (2 * samples + 4 + 255) / 256 + $urandom_range(1);
        if (multiple < (min_samples + 255) / 256)
          multiple = (min_samples + 255) / 256;
        if (exact) begin
          share = total / multiple;
          remove = total - share * multiple;
        end
        else begin
          share = (total + 1) / multiple;
          remove = total + 1 - share * multiple;
        end
        while (remove > 0) begin
          bucket = position + $urandom_range(15);
          if (counts[bucket] > low) begin
            counts[bucket]--;
            remove--;
          end
          else if (counts[bucket] > 1 && $urandom_range(7) == 0) begin
            counts[bucket]--;
            remove--;
          end
        end

        // keep the count of the candidate block above the other keys, with an even number of keys
        in_sum = 0;
        out_sum = 0;
        for (int b = 0; b < 64; b++) begin
          if (b >= 16 && b < 48)
            in_sum += counts[b];
          else
            out_sum += counts[b];
        end
        need = (out_sum + 2 > in_sum) ? out_sum + 2 - in_sum : 0;
        if ((in_sum + out_sum + need) % 2 == 1)
          need++;
        while (need > 0) begin
          bucket = $urandom_range(16, 47);
          if (bucket < position || bucket >= position + 16) begin
            counts[bucket]++;
            need--;
          end
        end

        // keys of the window; the run's first and last keys lie 1,023 apart
        block_keys.delete();
        other_keys.delete();
        for (int b = 0; b < 64; b++) begin
          for (int n = 0; n < counts[b]; n++) begin
            if (b == position && n == 0)
              key = window_start + 32'(64 * b);
            else if (b == position + 15 && n == 0)
              key = window_start + 32'(64 * b + 63);
            else
              key = window_start + 32'(64 * b + $urandom_range(63));
            if (b >= 16 && b < 48)
              block_keys.push_back(key);
            else
              other_keys.push_back(key);
          end
        end
        shuffle_keys(block_keys);
        shuffle_keys(other_keys);
        samples = block_keys.size() + other_keys.size();

        // far keys first, then the window's keys with the vote's count kept at one or more
        keys.delete();
        neutral_pairs(block + 21'h0C_0000, (256 * multiple - 2 * samples) / 2, keys);
        neutral_prefix(v, block + 21'h08_0000, samples / 2, keys);
        count = 0;
        while (block_keys.size() + other_keys.size() > 0) begin
          if (other_keys.size() > 0 && count >= 2
              && (block_keys.size() == 0 || $urandom_range(block_keys.size() + other_keys.size() - 1) < other_keys.size())) begin
            keys.push_back(other_keys.pop_front());
            count--;
          end
          else begin
            keys.push_back(block_keys.pop_front());
            count++;
          end
        end

        // the reference model must show the intended histogram and choice
        scratch = new();
        scratch.config_register = {16'd0, 8'(share), 8'd0};
        void'(scratch.start());
        foreach (keys[n])
          scratch.sample_key(keys[n]);
        best_other = 0;
        for (int p = 0; p <= 48; p++)
          if (p != position && run_total(scratch, v, p) > best_other)
            best_other = run_total(scratch, v, p);
        ok = (keys.size() == 256 * multiple) && (share >= 1) && (share <= 255)
             && ((scratch.vote_count[1] > scratch.vote_count[0]) == (v == 1))
             && (scratch.window_start(v) == window_start)
             && (scratch.window_high[v] - scratch.window_low[v] >= 12'd1024);
        for (int b = 0; b < 64; b++)
          if (int'(scratch.histogram[v][b]) != counts[b])
            ok = 1'b0;
        scratch.decide();
        if (exact)
          ok = ok && !scratch.hash_only && scratch.column_base == window_start + 32'(64 * position)
               && best_other < run_total(scratch, v, position);
        else
          ok = ok && scratch.hash_only;
      end
      if (!ok) begin
        fail($sformatf("bench: no key set for %s", what));
        return;
      end

      // the aggregation pass sees keys around the run
      aggregate_keys.delete();
      aggregate_keys = '{window_start + 32'(64 * position), window_start + 32'(64 * position + 1),
                         window_start + 32'(64 * position + 1023), window_start + 32'(64 * position + 1024),
                         window_start + 32'(64 * position - 1), $urandom()};
      plan = new();
      plan.config_value = {16'd0, 8'(share), 5'd0, MODE_SAMPLE, 1'($urandom())};
      plan.base_value = $urandom();
      beats_from_keys(keys, plan.sample_beats);
      beats_from_keys(aggregate_keys, plan.aggregate_beats);
      run_sampler_column(plan, what);
    endtask

    task automatic test_histogram();
      int low [5];
      int high [5];
      int range;
      low = '{2, 16, 32, 8, 64};
      high = '{15, 31, 63, 63, 127};
      for (int v = 0; v < 2; v++)
        for (int position = 0; position <= 48; position += 4)
          for (int exact = 1; exact >= 0; exact--) begin
            random_traffic();
            range = $urandom_range(4);
            histogram_column(v, position, 1'(exact), low[range], high[range],
                             $sformatf("vote %0d run at bucket %0d, %s share, %0d to %0d keys a bucket", v, position,
                                       (exact == 1) ? "exact" : "one key below the", low[range], high[range]));
          end

      // 256 to 511 keys in every bucket of both histograms, and once a sample count past 2^17
      steady_traffic();
      for (int v = 0; v < 2; v++)
        for (int position = 0; position <= 48; position += 16)
          histogram_column(v, position, 1'b1, 256, 511,
                           $sformatf("vote %0d run at bucket %0d, exact share, 256 to 511 keys a bucket", v, position),
                           (v == 1 && position == 16) ? 140000 : 0);

      test_block_zero();
    endtask

    // Key at an offset from the start of block `block` of vote v; the vote's window on that block
    // runs from offset -1,024 to 3,071
    function automatic bit [31:0] block_key(int v, bit [20:0] block, int offset);
      return {block, 11'd0} - ((v == 1) ? 32'd1024 : 32'd0) + 32'(offset);
    endfunction

    // Keys four a beat in order, all lanes present but in the last beat
    function automatic void pack_keys(bit [31:0] keys [$], ref beat_t beats[$]);
      bit [31:0] lane_keys [4];
      bit [3:0] mask;
      for (int index = 0; index < keys.size(); index += 4) begin
        for (int lane = 0; lane < 4; lane++) begin
          mask[lane] = index + lane < keys.size();
          lane_keys[lane] = mask[lane] ? keys[index + lane] : $urandom();
        end
        beats.push_back(make_beat(lane_keys, mask, 1'b0));
      end
    endfunction

    // Lane categories against the new candidate block B of vote v, by offset from the block start:
    // 0 from -2,048 and 1 from -1,024 (block below, 1 inside the window), 2 from 0 and 3 from 1,024
    // (block B), 4 from 2,048 and 5 from 3,072 (block above, 4 inside the window), 6 a far block,
    // 7 the candidate before the beat, -1 masked.
    function automatic int category_block(int category, int lane);
      case (category)
        0, 1: return -1;
        2, 3: return 0;
        4, 5: return 1;
        6: return 100 + lane;
        default: return 50;
      endcase
    endfunction

    // A sampled column in which vote v's last candidate change falls on lane `first` of one beat.
    // Lane `target` of that beat is in category target_category. The lowest key of the window sets
    // the base, and the highest, 1,024 above it in most columns, decides whether the window is a
    // dense range. The lanes before `first` go into the cleared window, so they lie outside the
    // keys that decide.
    task automatic lane_column(int v, int first, int target, int target_category, string what);
      column_plan plan;
      gbu_model scratch;
      bit [31:0] keys [$];
      bit [31:0] support [$];
      bit [31:0] aggregate_keys [$];
      bit [31:0] lane_keys [4];
      bit [3:0] mask;
      int category [4];
      int offset [4];
      int window_lanes [$];
      int candidates [$];
      bit [20:0] block;
      bit [20:0] old_block;
      int entry;
      int candidate;
      int count;
      int last_change;
      int low_category;
      int high_category;
      int span;
      int low_lane;
      int high_lane;
      int low_offset;
      int high_offset;
      int range_low;
      int range_high;
      int support_low;
      int support_high;
      int old_present;
      int new_present;
      int pairs;
      int change_index;
      int index;
      int tries;
      bit wide;
      bit ok;
      bit placed;
      bit [31:0] previous_count;
      bit [20:0] previous_block;

      ok = 1'b0;
      for (int attempt = 0; attempt < 2000 && !ok; attempt++) begin
        block = 21'($urandom());
        old_block = block + 21'h08_0000;

        // lane categories, kept when the vote changes its candidate last at lane first
        for (int lane = 0; lane < 4; lane++) begin
          if (lane < first)
            case ($urandom_range(9))
              0, 1: category[lane] = -1;
              2, 3: category[lane] = 7;
              4: category[lane] = 6;
              default: category[lane] = $urandom_range(5);
            endcase
          else if (lane == first)
            category[lane] = 2 + $urandom_range(1);
          else if (lane == target)
            category[lane] = target_category;
          else
            category[lane] = ($urandom_range(9) == 0) ? -1 : $urandom_range(6);
        end
        entry = $urandom_range(first);
        candidate = 50;
        count = entry;
        last_change = -1;
        for (int lane = 0; lane < 4; lane++) begin
          if (category[lane] < 0)
            continue;
          if (count == 0) begin
            if (category_block(category[lane], lane) != candidate)
              last_change = lane;
            candidate = category_block(category[lane], lane);
            count = 1;
          end
          else if (category_block(category[lane], lane) == candidate)
            count++;
          else
            count--;
        end
        if (last_change != first || candidate != 0)
          continue;

        // window lanes from lane first on, and the span they may take
        window_lanes.delete();
        low_category = 9;
        high_category = -1;
        for (int lane = first; lane < 4; lane++)
          if (category[lane] >= 1 && category[lane] <= 4) begin
            window_lanes.push_back(lane);
            if (category[lane] < low_category)
              low_category = category[lane];
            if (category[lane] > high_category)
              high_category = category[lane];
          end
        wide = high_category - low_category > 1;
        span = 1024;
        case ($urandom_range(9))
          6, 7: span = 1023;
          8, 9: span = $urandom_range(1, 1022);
          default: ;
        endcase
        if (low_category == high_category && span > 1023)
          span = 1023;

        // lowest and highest lanes of the window, the target when it can be
        candidates.delete();
        foreach (window_lanes[i])
          if (category[window_lanes[i]] == low_category)
            candidates.push_back(window_lanes[i]);
        low_lane = candidates[$urandom_range(candidates.size() - 1)];
        foreach (candidates[i])
          if (candidates[i] == target)
            low_lane = target;
        candidates.delete();
        foreach (window_lanes[i])
          if (category[window_lanes[i]] == high_category && window_lanes[i] != low_lane)
            candidates.push_back(window_lanes[i]);
        high_lane = -1;
        if (candidates.size() > 0) begin
          high_lane = candidates[$urandom_range(candidates.size() - 1)];
          foreach (candidates[i])
            if (candidates[i] == target)
              high_lane = target;
        end

        // offsets from the block start, the lowest off the 64-key grid
        if (wide || high_lane < 0) begin
          range_low = -2048 + 1024 * low_category + 1;
          range_high = -2048 + 1024 * low_category + 1022;
        end
        else begin
          range_low = -2048 + 1024 * low_category;
          if (-2048 + 1024 * high_category - span > range_low)
            range_low = -2048 + 1024 * high_category - span;
          range_low++;
          range_high = -2048 + 1024 * low_category + 1023;
          if (-2048 + 1024 * high_category + 1023 - span < range_high)
            range_high = -2048 + 1024 * high_category + 1023 - span;
          range_high--;
        end
        if (range_low > range_high)
          continue;
        low_offset = $urandom_range(range_high, range_low);
        for (tries = 0; tries < 8 && low_offset % 64 == 0; tries++)
          low_offset = $urandom_range(range_high, range_low);
        offset[low_lane] = low_offset;
        high_offset = low_offset;
        if (high_lane >= 0 && !wide) begin
          high_offset = low_offset + span;
          offset[high_lane] = high_offset;
        end

        // the other lanes
        placed = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane == low_lane || (lane == high_lane && !wide) || category[lane] < 0 || category[lane] > 5)
            continue;
          range_low = -2048 + 1024 * category[lane];
          range_high = range_low + 1023;
          if (lane >= first && category[lane] >= 1 && category[lane] <= 4 && !wide) begin
            // inside the lowest and highest keys
            if (low_offset + 1 > range_low)
              range_low = low_offset + 1;
            if (high_offset - 1 < range_high)
              range_high = high_offset - 1;
            if (high_lane < 0 && low_offset + 1023 < range_high)
              range_high = low_offset + 1023;
            if (range_low > range_high)
              placed = 1'b0;
            else
              offset[lane] = $urandom_range(range_high, range_low);
          end
          else if (lane < first) begin
            // cleared lanes, outside the deciding keys where the category allows
            offset[lane] = $urandom_range(range_high, range_low);
            for (tries = 0; tries < 8 && offset[lane] >= low_offset && offset[lane] <= high_offset; tries++)
              offset[lane] = $urandom_range(range_high, range_low);
          end
          else
            offset[lane] = $urandom_range(range_high, range_low);
        end
        if (wide) begin
          low_offset = 4096;
          high_offset = -4096;
          foreach (window_lanes[i]) begin
            if (offset[window_lanes[i]] < low_offset)
              low_offset = offset[window_lanes[i]];
            if (offset[window_lanes[i]] > high_offset)
              high_offset = offset[window_lanes[i]];
          end
        end
        if (!placed)
          continue;

        // support keys in block B between the deciding keys
        support_low = (low_offset + 1 > 0) ? low_offset + 1 : 0;
        support_high = (high_lane >= 0 || wide) ? high_offset - 1 : low_offset + 1023;
        if (support_high > 2047)
          support_high = 2047;
        if (support_low > support_high)
          continue;

        for (int lane = 0; lane < 4; lane++) begin
          mask[lane] = category[lane] >= 0;
          if (category[lane] >= 0 && category[lane] <= 5)
            lane_keys[lane] = block_key(v, block, offset[lane]);
          else if (category[lane] == 6)
            lane_keys[lane] = {block + 21'h04_0000 + 21'(16 * lane), 1'b0, 10'($urandom_range(1023))};
          else
            lane_keys[lane] = {old_block, 1'b0, 10'($urandom_range(1023))};
        end

        // the other vote ends below vote v: far keys give it a count that the beat and the
        // support keys use up
        support.delete();
        for (int extra = 0; extra < 40 && !ok; extra++) begin
          support.push_back(block_key(v, block, $urandom_range(support_high, support_low)));
          old_present = entry;
          new_present = support.size();
          for (int lane = 0; lane < 4; lane++)
            if (category[lane] == 7)
              old_present++;
            else if (category[lane] >= 0)
              new_present++;
          pairs = (new_present + 3) / 2;

          keys.delete();
          neutral_prefix(v, old_block, pairs, keys);
          for (int n = 0; n < entry; n++)
            keys.push_back({old_block, 1'b0, 10'($urandom_range(1023))});
          plan = new();
          pack_keys(keys, plan.sample_beats);
          plan.sample_beats.push_back(make_beat(lane_keys, mask, 1'b0));
          pack_keys(support, plan.sample_beats);
          plan.sample_beats[plan.sample_beats.size() - 1].last = 1'b1;

          // the reference model must show the change at lane first and the intended window
          scratch = new();
          scratch.config_register = 32'd0;
          void'(scratch.start());
          change_index = -1;
          index = 0;
          foreach (plan.sample_beats[b])
            for (int lane = 0; lane < 4; lane++)
              if (plan.sample_beats[b].mask[lane]) begin
                previous_count = scratch.vote_count[v];
                previous_block = scratch.vote_block[v];
                scratch.sample_key(lane_key(plan.sample_beats[b], lane));
                if (previous_count == 0 && scratch.vote_block[v] != previous_block)
                  change_index = index;
                index++;
              end
          ok = change_index == 2 * pairs + entry + $countones(mask & ((4'd1 << first) - 4'd1))
               && ((scratch.vote_count[1] > scratch.vote_count[0]) == (v == 1))
               && scratch.vote_block[v] == block
               && int'(scratch.window_low[v]) == low_offset + 1024
               && (high_lane < 0 || int'(scratch.window_high[v]) == high_offset + 1024);
        end
      end
      if (!ok) begin
        fail($sformatf("bench: no key set for %s", what));
        return;
      end

      plan.config_value = {16'd0, ($urandom_range(3) == 0) ? 8'($urandom_range(1, 64)) : 8'd0, 5'd0, MODE_SAMPLE,
                           1'($urandom())};
      plan.base_value = $urandom();
      aggregate_keys = support;
      for (int lane = 0; lane < 4; lane++)
        if (mask[lane])
          aggregate_keys.push_back(lane_keys[lane]);
      shuffle_keys(aggregate_keys);
      beats_from_keys(aggregate_keys, plan.aggregate_beats, 80);
      run_sampler_column(plan, what);
    endtask

    task automatic test_lanes();
      string names [6];
      names = '{"block below, outside the window", "block below, inside the window", "lower half of the block",
                "upper half of the block", "block above, inside the window", "block above, outside the window"};
      for (int v = 0; v < 2; v++) begin
        for (int first = 0; first < 3; first++)
          for (int target = first + 1; target < 4; target++)
            for (int category = 0; category < 6; category++) begin
              random_traffic();
              lane_column(v, first, target, category, $sformatf("vote %0d changes at lane %0d, lane %0d in the %s",
                                                                  v, first, target, names[category]));
            end
        for (int n = 0; n < 4; n++) begin
          random_traffic();
          lane_column(v, 3, -1, 0, $sformatf("vote %0d changes at lane 3, draw %0d", v, n));
        end
      end
    endtask

    // Candidate block 0 of vote v from the first key on, so the histogram starts from the values
    // that the start of the sampling pass gave it. Every bucket holds the count of its place in
    // the run, so every run holds P keys; one key more each in buckets 16 + edge and 32 + edge
    // gives P + 1 in the runs from 1 + edge to 32 + edge. A SHARE of 65 makes the column hash-only
    // and one key more in any of those runs gives a direct base (increase); 64 gives the base of
    // bucket 1 + edge, which one key less in bucket 1 + edge to 16 + edge moves (decrease).
    // The keys come in groups of one key a quarter, in an order that keeps both votes on block 0.
    task automatic block_zero_column(int v, int edge_bucket, bit increase, string what);
      column_plan plan;
      gbu_model scratch;
      bit [31:0] keys [$];
      bit [31:0] quarter_keys [4][$];
      bit [31:0] window_start;
      int order [4];
      int counts [16];
      int phase_total;

      window_start = (v == 0) ? 32'hFFFF_FC00 : 32'hFFFF_F800;
      // vote 0: quarters 1, 2, 0, 3; vote 1: quarters 2, 1, 3, 0
      order = (v == 0) ? '{1, 2, 0, 3} : '{2, 1, 3, 0};
      do begin
        phase_total = 0;
        for (int j = 0; j < 16; j++) begin
          counts[j] = $urandom_range(1, 6);
          phase_total += counts[j];
        end
      end while (phase_total < 32 || phase_total > 95);

      for (int q = 0; q < 4; q++) begin
        quarter_keys[q].delete();
        for (int j = 0; j < 16; j++)
          for (int n = 0; n < counts[j]; n++)
            quarter_keys[q].push_back(window_start + 32'(1024 * q + 64 * j + $urandom_range(63)));
        shuffle_keys(quarter_keys[q]);
      end
      keys.delete();
      keys.push_back(window_start + 32'(1024 * order[0] + 64 * edge_bucket + $urandom_range(63)));
      keys.push_back(window_start + 32'(1024 * order[1] + 64 * edge_bucket + $urandom_range(63)));
      for (int n = 0; n < phase_total; n++)
        for (int q = 0; q < 4; q++)
          keys.push_back(quarter_keys[order[q]][n]);

      plan = new();
      plan.config_value = {16'd0, increase ? 8'd65 : 8'd64, 5'd0, MODE_SAMPLE, 1'($urandom())};
      plan.base_value = $urandom();
      beats_from_keys(keys, plan.sample_beats);
      keys.delete();
      for (int n = 0; n < 40; n++)
        keys.push_back(window_start + 32'($urandom_range(4095)));
      beats_from_keys(keys, plan.aggregate_beats, 80);

      // the reference model must keep both candidates and show the intended choice
      scratch = new();
      scratch.config_register = plan.config_value;
      void'(scratch.start());
      foreach (plan.sample_beats[b])
        scratch.sample_beat(plan.sample_beats[b]);
      if (scratch.vote_block[0] != 21'd0 || scratch.vote_block[1] != 21'd0 || scratch.hash_only != increase
          || (!increase && scratch.column_base != window_start + 32'(64 * (edge_bucket + 1)))
          || ((scratch.vote_count[1] > scratch.vote_count[0]) != (v == 1)))
        fail($sformatf("bench: %s does not give the intended choice", what));
      run_sampler_column(plan, what);
    endtask

    // A dense range inside block 0 of vote v, which the votes never leave
    task automatic block_zero_range(int v, string what);
      column_plan plan;
      bit [31:0] keys [$];
      bit [31:0] low;
      low = (v == 0) ? 32'($urandom_range(1000)) : -32'($urandom_range(24, 1000));
      for (int n = 0; n < 300; n++)
        keys.push_back(low + 32'($urandom_range(1, 1000)));
      keys.push_back(low);
      shuffle_keys(keys);
      keys.push_front(low + 32'd500);
      plan = sampled_plan(keys, keys, 8'h80, 1'($urandom()));
      run_sampler_column(plan, what);
      if (model.column_base != low)
        fail($sformatf("bench: %s chose base %08h, not %08h", what, model.column_base, low));
    endtask

    task automatic test_block_zero();
      int edges [3];
      for (int v = 0; v < 2; v++) begin
        edges = '{0, $urandom_range(1, 14), 15};
        for (int n = 0; n < 3; n++) begin
          random_traffic();
          block_zero_column(v, edges[n], 1'b1, $sformatf("vote %0d on block 0, one key more above bucket %0d", v, edges[n]));
          random_traffic();
          block_zero_column(v, edges[n], 1'b0, $sformatf("vote %0d on block 0, one key less from bucket %0d", v, edges[n] + 1));
        end
        block_zero_range(v, $sformatf("vote %0d on block 0, dense range", v));
      end
    endtask

    // VOTE COUNT LIMIT
    // Runs one column whose sampling pass takes the keys given, and whose aggregation pass takes
    // every key of the range low to low + 999 once, in random order. The reference model must show
    // the vote counts given and the base low, and the design must give the same base and drop no
    // key of the range.
    task automatic vote_limit_check(bit [31:0] keys [$], bit [31:0] low, bit [31:0] counts [2], bit wait_beats,
                                    string what);
      column_plan plan;
      bit [31:0] status;
      int polls;

      plan = new();
      plan.config_value = {16'd0, 8'h80, 5'd0, MODE_SAMPLE, 1'($urandom())};
      plan.base_value = $urandom();
      pack_keys(keys, plan.sample_beats);
      plan.sample_beats[plan.sample_beats.size() - 1].last = 1'b1;
      keys.delete();
      for (int k = 0; k < 1000; k++)
        keys.push_back(low + 32'(k));
      shuffle_keys(keys);
      beats_from_keys(keys, plan.aggregate_beats);

      // the sampling pass, and COLUMN_BASE once DECIDE has ended
      steady_traffic();
      setup_column(plan);
      queue_beats(plan.sample_beats, 1'b0);
      start_column();
      // The wait on the queue slows the simulation in every cycle, so it starts only once the pass
      // can have ended.
      if (wait_beats)
        wait_clk(plan.sample_beats.size());
      wait (source_queue.size() == 0);
      polls = 0;
      do begin
        wait_pclk(4);
        read_register(ADDRESS_STATUS, status);
        polls++;
      end while (status[3:0] != STATE_AGGREGATE && polls < 100);
      if (status[3:0] != STATE_AGGREGATE)
        fail($sformatf("%s: STATUS %08h after the sampling pass", what, status));
      $display("%s: counts %0d and %0d, base %08h in the reference model", what, model.vote_count[0],
               model.vote_count[1], model.column_base);
      if (model.hash_only || model.column_base != low || model.vote_count[0] != counts[0]
          || model.vote_count[1] != counts[1])
        fail($sformatf("bench: %s gives base %08h and counts %0d and %0d in the reference model", what,
                       model.column_base, model.vote_count[0], model.vote_count[1]));
      check_register(ADDRESS_COLUMN_BASE, low, what);

      // the aggregation pass, every key of the range direct
      queue_beats(plan.aggregate_beats, 1'b1);
      finish_column(what);
      if (model.drop_count != 0 || model.error)
        fail($sformatf("bench: %s drops %0d tuples in the reference model", what, model.drop_count));
      check_register(ADDRESS_DROP_COUNT, 32'd0, what);
      check_register_bits(ADDRESS_STATUS, 32'h0000_0200, 32'd0, what);
    endtask

    // 2^20 sampled keys of one block take the count of both votes past 2^20 - 1, and the keys after
    // them must not take the candidate away. Unsorted: 2^20 keys of the range low to low + 999
    // (low first), then a far key and two keys of the range in the last beat. Both counts end at
    // 2^20 + 1, and a count that wrapped at 2^20 would give the far key the candidate and leave
    // the window with low + 990 alone. Sorted: 1,100 of each key of the range in ascending order,
    // then 60,000 ascending keys 2^24 above it. Both counts end at 1,040,000, and a count that
    // wrapped at 2^20 would hold 51,424 when the far keys start and lose the candidate to them.
    task automatic vote_limit_column(bit sorted);
      bit [31:0] keys [$];
      bit [31:0] low;
      bit [31:0] counts [2];
      string what;

      what = "2^20 sampled keys of one range, then a far key and two keys of the range";
      if (sorted)
        what = "1,100,000 sorted keys of one range, then 60,000 sorted keys far above it";
      low = 32'h0100_0000 + 32'(2048 * $urandom_range(4095));
      if (sorted) begin
        for (int k = 0; k < 1000; k++)
          repeat (1100)
            keys.push_back(low + 32'(k));
        for (int n = 0; n < 60000; n++)
          keys.push_back(low + 32'h0100_0001 + 32'(n / 60));
        counts = '{32'd1040000, 32'd1040000};
      end
      else begin
        keys.push_back(low);
        for (int n = 1; n < 1 << 20; n++)
          keys.push_back(low + 32'($urandom_range(999)));
        keys.push_back(low + 32'h1000_0000);
        keys.push_back(low + 32'd999);
        keys.push_back(low + 32'd990);
        counts = '{32'd1048577, 32'd1048577};
      end
      vote_limit_check(keys, low, counts, 1'b0, what);
    endtask

    // The range low to low + 999 lies inside one block of vote v and straddles a block boundary of
    // the other vote, so only vote v can hold the range. 1,049 of each key of the range in ascending
    // order take vote v to 1,049,000, past 2^20 - 1, and bring the other vote back to zero. 4,000
    // ascending keys of one block 2^24 above follow and leave the counts at 1,045,000 and 4,000. A
    // count that wrapped at 2^20 would hold 424 when they start and lose the candidate to them. The
    // base must be low (specification, Base choice, rule 1).
    task automatic vote_limit_alone(int v);
      bit [31:0] keys [$];
      bit [31:0] start;
      bit [31:0] low;
      bit [31:0] counts [2];
      string what;

      what = $sformatf("1,049,000 sorted keys of a range inside one block of vote %0d only, then 4,000 far keys", v);
      start = 32'h0100_0000 + 32'(2048 * $urandom_range(4095));
      low = start + ((v == 0) ? 32'd524 : 32'd1548);
      for (int k = 0; k < 1000; k++)
        repeat (1049)
          keys.push_back(low + 32'(k));
      for (int n = 0; n < 4000; n++)
        keys.push_back(start + 32'h0100_0001 + 32'(n / 4));
      counts[v] = 32'd1045000;
      counts[1 - v] = 32'd4000;
      vote_limit_check(keys, low, counts, 1'b1, what);
    endtask

    // The range low to low + 999 lies inside one block of vote 1 and straddles the vote 0 block
    // boundary at low + 500. Long: 4,300 of each key of the range in ascending order, which leave
    // vote 0 at zero on the lower block. Short: each key of the lower half once, then 1,050,576
    // ascending keys spread evenly over the upper half, of which vote 0 takes the upper block at
    // the 501st. Vote 1 counts every key and ends above vote 0. Counts that stopped at 2^20 - 1
    // would let vote 0 take the upper block part way and reach the limit again, and the tie would
    // then choose vote 0, whose window holds only the later keys. Vote 1 must be chosen and the
    // base must be low (specification, Base choice, rule 1).
    task automatic vote_limit_split(bit long_pass);
      bit [31:0] keys [$];
      bit [31:0] low;
      bit [31:0] counts [2];
      string what;

      low = 32'(2048 * $urandom_range(32'h1F_FFFF)) + 32'd1548;
      if (long_pass) begin
        what = "4,300,000 sorted keys of a range across a vote 0 block boundary";
        for (int k = 0; k < 1000; k++)
          repeat (4300)
            keys.push_back(low + 32'(k));
        counts = '{32'd0, 32'd4300000};
      end
      else begin
        what = "500 keys below a vote 0 block boundary, then 1,050,576 sorted keys above it";
        for (int k = 0; k < 500; k++)
          keys.push_back(low + 32'(k));
        for (int n = 0; n < 1050576; n++)
          keys.push_back(low + 32'd500 + 32'(longint'(n) * 500 / 1050576));
        counts = '{32'd1050076, 32'd1051076};
      end
      vote_limit_check(keys, low, counts, 1'b1, what);
    endtask

    task automatic test_vote_limit();
      vote_limit_column(1'b0);
      vote_limit_column(1'b1);
      vote_limit_alone(0);
      vote_limit_alone(1);
    endtask

    task automatic test_vote_split();
      vote_limit_split(1'b1);
      vote_limit_split(1'b0);
    endtask

    // Every set of lanes with one key, in every direct bank and both overflow banks, so that each
    // bank takes folded updates of one to four tuples and each lane order decides MIN or MAX. The
    // key of the set is new in every beat; the other lanes take fixed keys of other banks.
    task automatic test_fold_sets();
      column_plan plan;
      bit [31:0] base;
      bit [31:0] bank_keys [10][2];
      bit [31:0] lane_keys [4];
      bit [31:0] key;
      int other_bank;

      base = 32'h0077_0000 + 32'(1024 * $urandom_range(63));
      for (int bank = 0; bank < 10; bank++)
        for (int n = 0; n < 2; n++)
          if (bank < 8)
            bank_keys[bank][n] = base + 32'(8 * $urandom_range(64, 127) + bank);
          else
            do
              bank_keys[bank][n] = key_with_hash({6'($urandom()), 1'(bank - 8)});
            while (bank_keys[bank][n] - base < 32'd1024);
      for (int agg_max = 0; agg_max < 2; agg_max++) begin
        plan = new();
        plan.config_value = {16'd0, 8'h80, 5'd0, MODE_FORCED, 1'(agg_max)};
        plan.base_value = base;
        for (int repeat_index = 0; repeat_index < 4; repeat_index++)
          for (int bank = 0; bank < 10; bank++)
            for (int set = 1; set < 16; set++) begin
              if (bank < 8)
                key = base + 32'(8 * (set + 15 * repeat_index) + bank);
              else
                do
                  key = key_with_hash({6'(set + 15 * repeat_index), 1'(bank - 8)});
                while (key - base < 32'd1024);
              for (int lane = 0; lane < 4; lane++) begin
                if (set[lane])
                  lane_keys[lane] = key;
                else begin
                  // another key of another bank
                  other_bank = (bank + 1 + lane + $urandom_range(1)) % 10;
                  lane_keys[lane] = bank_keys[other_bank][$urandom_range(1)];
                end
              end
              plan.aggregate_beats.push_back(make_beat(lane_keys, 4'hF, 1'b0));
            end
        plan.aggregate_beats[plan.aggregate_beats.size() - 1].last = 1'b1;
        run_column(plan, $sformatf("every set of lanes with one key in every bank, %s", (agg_max == 1) ? "MAX" : "MIN"));
      end
    endtask

    // MIN or MAX of two equal keys in one beat whose values first differ at one bit
    task automatic test_fold_compare();
      column_plan plan;
      bit [31:0] lane_keys [4];
      bit [63:0] values [4];
      bit [31:0] common;
      beat_t beat;
      int pair;

      for (int agg_max = 0; agg_max < 2; agg_max++) begin
        plan = new();
        plan.config_value = {16'd0, 8'h80, 5'd0, MODE_FORCED, 1'(agg_max)};
        plan.base_value = 32'h0044_0000;
        pair = 0;
        for (int first = 0; first < 4; first++)
          for (int second = first + 1; second < 4; second++) begin
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
              // keys differ between beats, so that each group holds one beat's fold
              for (int lane = 0; lane < 4; lane++) begin
                lane_keys[lane] = 32'h0044_0000 + 32'(4 * (32 * pair + bit_index) + lane);
                values[lane] = random_value();
              end
              lane_keys[second] = lane_keys[first];
              common = $urandom();
              values[first][31:0] = common;
              values[second][31:0] = common;
              values[first][bit_index] = 1'($urandom());
              values[second][bit_index] = !values[first][bit_index];
              for (int low_bit = 0; low_bit < bit_index; low_bit++)
                values[second][low_bit] = 1'($urandom());
              beat = make_beat(lane_keys, 4'hF, 1'b0);
              for (int lane = 0; lane < 4; lane++)
                beat.value[64 * lane +: 64] = values[lane];
              plan.aggregate_beats.push_back(beat);
            end
            pair++;
          end
        plan.aggregate_beats[plan.aggregate_beats.size() - 1].last = 1'b1;
        run_column(plan, $sformatf("values of equal keys that differ from one bit down, %s", (agg_max == 1) ? "MAX" : "MIN"));
      end
    endtask

    // COUNT past 2^14 in every direct bank and in a window slot of each overflow bank, and past
    // 2^12 in a stash entry of each, with updates both read back from the macros and forwarded
    task automatic test_large_counts();
      column_plan plan;
      bit [31:0] base;
      bit [31:0] direct_keys [8];
      bit [31:0] big_keys [4];
      bit [31:0] lane_keys [4];
      bit [6:0] hash;
      int row;
      int beats;
      int tuples [8];

      base = 32'h0061_0000 + 32'(1024 * $urandom_range(255));
      for (int bank = 0; bank < 8; bank++)
        direct_keys[bank] = base + 32'(8 * $urandom_range(127) + bank);

      plan = new();
      plan.config_value = {16'd0, 8'h80, 5'd0, MODE_FORCED, 1'($urandom())};
      plan.base_value = base;
      // three keys fill the window of a hash, the fourth takes its last slot and the fifth the stash
      for (int bank = 0; bank < 2; bank++) begin
        hash = {6'($urandom()), 1'(bank)};
        for (int n = 0; n < 5; n++) begin
          do
            lane_keys[n % 4] = key_with_hash(hash);
          while (lane_keys[n % 4] - base < 32'd1024);
          if (n == 3)
            big_keys[bank] = lane_keys[3];
          if (n == 3)
            plan.aggregate_beats.push_back(make_beat(lane_keys, 4'hF, 1'b0));
          if (n == 4)
            big_keys[2 + bank] = lane_keys[0];
        end
      end

      // Lane 0 an outlier and lanes 1 to 3 three direct banks, so that a beat can be taken every
      // cycle. Lanes 0 and 1 keep a key for eight beats, so that its updates follow each other
      // through the forwarding; lanes 2 and 3 take the other direct keys in turn.
      beats = 43000 + $urandom_range(1000);
      tuples = '{8{0}};
      for (int n = 0; n < beats; n++) begin
        case ((n / 8) % 10)
          8: lane_keys[0] = big_keys[2];
          9: lane_keys[0] = big_keys[3];
          default: lane_keys[0] = big_keys[(n / 8) % 2];
        endcase
        row = (n / 8) % 8;
        lane_keys[1] = direct_keys[row];
        lane_keys[2] = direct_keys[(row + 1 + n % 7) % 8];
        lane_keys[3] = direct_keys[(row + 1 + (n + 3) % 7) % 8];
        tuples[row]++;
        tuples[(row + 1 + n % 7) % 8]++;
        tuples[(row + 1 + (n + 3) % 7) % 8]++;
        plan.aggregate_beats.push_back(make_beat(lane_keys, 4'hF, 1'b0));
      end
      row = 0;
      for (int n = 0; n < 2400; n++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_keys[lane] = direct_keys[row % 8];
          tuples[row % 8]++;
          row++;
        end
        plan.aggregate_beats.push_back(make_beat(lane_keys, 4'hF, n == 2399));
      end
      steady_traffic();
      run_column(plan, "large counts");
      for (int n = 0; n < 8; n++)
        if (tuples[n] < 16384)
          fail($sformatf("bench: large counts reached only %0d in direct bank %0d", tuples[n], n));
    endtask

    // WATCHDOG
    task automatic run_watchdog(int limit_cycles);
      #(limit_cycles * clk_period);
      fail($sformatf("watchdog: %0d clk cycles", limit_cycles));
      finish_bench();
    endtask

  endclass

  gbu_bench bench;

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_time = $realtime;
  end

  always @(negedge clk)
    if (bench_running) begin
      bench.source_step();
      bench.sink_step();
      bench.flush_step();
    end

  always @(negedge pclk)
    if (bench_running)
      bench.irq_step();

  always @(negedge presetn)
    if (apb_busy)
      apb_abort = 1'b1;

  // MAIN
  initial begin
    int pclk_offset_ps;
    int watchdog_cycles;
    errors = 0;
    clk = 1'b0;
    pclk = 1'b0;
    cycle = 0;
    bench_running = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    tuple_valid = 1'b0;
    tuple_key = '0;
    tuple_value = '0;
    tuple_mask = '0;
    tuple_last = 1'b0;
    result_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    source_enable = 1'b1;
    source_hold = 1'b0;
    source_gap_percent = 0;
    source_garbage_percent = 0;
    source_presenting = 1'b0;
    source_take_pending = 1'b0;
    start_open = 1'b0;
    start_uncertain = 1'b0;
    sample_last_cycle = 0;
    sample_last_seen = 1'b0;
    decide_measured = 1'b0;
    decide_gap_max = 0;
    aggregate_first_cycle = 0;
    aggregate_last_cycle = 0;
    aggregate_tuples = 0;
    aggregate_started = 1'b0;
    sink_steady = 1'b1;
    sink_ready_percent = 100;
    sink_stall = 1'b0;
    sink_take_pending = 1'b0;
    sink_hold_pending = 1'b0;
    sink_data = '0;
    sink_last = 1'b0;
    columns_expected = 0;
    columns_drained = 0;
    record_result_cycles = 1'b0;
    clk_flush_request = 1'b0;
    grace_edge = -1;
    clk_reset_fall_time = 0;
    clk_reset_rise_time = 0;
    apb_reset_fall_time = 0;
    clk_rise_time = 0;
    apb_busy = 1'b0;
    apb_abort = 1'b0;
    apb_hold_bus = 1'b0;
    apb_cycle = 0;
    apb_complete_time = 0;
    apb_normal_cycles = 0;
    irq_quiet_cycles = 0;
    admit_expected = 1'b0;
    admit_expect_time = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";

    // about three times the length of each run
    case (test_name)
      "directed": watchdog_cycles = 1750000;
      "sampler": watchdog_cycles = 1700000;
      "vote_limit": watchdog_cycles = 3300000;
      "vote_split": watchdog_cycles = 4000000;
      "reset_access": watchdog_cycles = 600000;
      "table_full": watchdog_cycles = 1800000;
      "overflow": watchdog_cycles = 1100000;
      "workload": watchdog_cycles = 100000;
      default: watchdog_cycles = 400000;
    endcase
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    hold_always = $test$plusargs("hold");
    void'($urandom(seed));
    model = new();
    bench = new();
    bench.clear_admission();

    // clk from +period_ns; pclk at 10 ns with a phase that avoids clk edges
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    // 23 ps off the 50 ps grid on which the bench places its own events
    pclk_offset_ps = 50 * $urandom_range(199) + 23;
    pclk_phase = 2.0 + pclk_offset_ps / 1000.0;
    $display("test=%s seed=%0d clk %0.3f ns, pclk 10 ns from %0.3f ns", test_name, seed, clk_period, pclk_phase);
    fork
      bench.run_clk();
      bench.run_pclk();
      bench.run_watchdog(watchdog_cycles);
    join_none

    // power-on reset of both domains
    #(20.0 * PCLK_PERIOD);
    @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    clk_reset_rise_time = $realtime;
    bench_running = 1'b1;
    bench.wait_idle("power-on");

    case (test_name)
      "directed": begin
        bench.test_directed();
        bench.vote_limit_column(1'b1);
      end
      "table_full": begin
        bench.test_table_full();
        bench.test_large_counts();
        bench.vote_limit_alone(0);
        bench.vote_limit_split(1'b0);
      end
      "random": bench.test_random(12, 0, 5, 2500);
      "sampler": begin
        bench.test_histogram();
        bench.test_random(16, 0, 2, 1500);
        bench.vote_limit_column(1'b0);
      end
      "overflow": begin
        bench.test_overflow_spacing();
        bench.test_spilled_streams();
        bench.test_random(12, 3, 5, 1500);
        bench.vote_limit_alone(1);
      end
      "workload": bench.test_workload();
      "reset_clk": begin
        bench.test_reset_random(1'b1, 1'b0, 8);
        bench.test_reset_handshakes();
      end
      "reset_apb": bench.test_reset_random(1'b0, 1'b1, 8);
      "reset_both": begin
        bench.test_reset_random(1'b1, 1'b1, 8);
        bench.test_test_mode();
        bench.test_reset_waiting_start();
      end
      "reset_access": begin
        bench.test_reset_access();
        bench.test_reset_completion();
      end
      "reset_handshakes": bench.test_reset_handshakes();
      "reset_completion": bench.test_reset_completion();
      "reset_waiting_start": bench.test_reset_waiting_start();
      "vote_limit": bench.test_vote_limit();
      "vote_split": bench.test_vote_split();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase

    bench.wait_pclk(10);
    bench.finish_bench();
  end

endmodule
