// Drain that reads every table entry once and streams the non-empty groups to the result port.
module gbu_drain #(
  parameter DIRECT_BANKS = 8
) (
  input                         clk,
  input                         reset,
  input                         port_reset,
  input                         test_enable,
  input                         start,
  input  [31:0]                 base,
  input                         result_ready,
  input  [DIRECT_BANKS*32-1:0]  direct_drain_count,
  input  [DIRECT_BANKS*64-1:0]  direct_drain_sum,
  input  [DIRECT_BANKS*32-1:0]  direct_drain_minmax,
  input  [1:0]                  overflow_drain_entry_valid,
  input  [63:0]                 overflow_drain_key,
  input  [63:0]                 overflow_drain_count,
  input  [127:0]                overflow_drain_sum,
  input  [63:0]                 overflow_drain_minmax,
  output                        result_valid,
  output [159:0]                result_data,
  output                        result_last,
  output reg                    done,
  output [DIRECT_BANKS-1:0]     direct_drain_read,
  output [6:0]                  drain_row,
  output [1:0]                  overflow_drain_read,
  output [7:0]                  drain_index,
  output                        group_emitted
);

  localparam BANK_BITS = (DIRECT_BANKS > 4) ? 3 : 2;
  localparam OFFSET_BITS = BANK_BITS + 7;
  localparam SOURCES = DIRECT_BANKS + 2;

  // CLOCK GATE

  reg  active;
  wire drain_clk;

  gbu_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | start | active | done),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  // ISSUE

  // phase 0 reads the direct banks, 1 and 2 the overflow banks, 3 is past the last entry
  reg [1:0]             phase;
  reg [OFFSET_BITS-1:0] offset;
  reg [7:0]             index;
  reg [31:0]            direct_key;

  // read issue, which waits for room behind the banks (ROOM FOR A READ)
  wire issue;
  wire issue_done = phase == 2'd3;
  wire last_offset = offset == {OFFSET_BITS{1'b1}};
  wire last_index = index == 8'd131;

  always @(posedge drain_clk) begin
    if (reset) begin
      phase <= 2'd3;
      offset <= {OFFSET_BITS{1'b0}};
      index <= 8'd0;
    end else if (start) begin
      phase <= 2'd0;
      offset <= {OFFSET_BITS{1'b0}};
      index <= 8'd0;
    end else if (issue) begin
      if (phase == 2'd0) begin
        offset <= offset + {{(OFFSET_BITS-1){1'b0}}, 1'b1};
        if (last_offset)
          phase <= 2'd1;
      end else begin
        index <= last_index ? 8'd0 : index + 8'd1;
        if (last_index)
          phase <= phase + 2'd1;
      end
    end
  end

  // direct key is base + offset
  always @(posedge drain_clk) begin
    if (start)
      direct_key <= base;
    else if (issue & (phase == 2'd0))
      direct_key <= direct_key + 32'd1;
  end

  // The read request is the only output that is not a flop: the banks must not read again before
  // the stage behind them has room, and room is known only from this cycle's occupancy.
  genvar b;
  generate
    for (b = 0; b < DIRECT_BANKS; b = b + 1) begin : g_direct_read
      localparam [BANK_BITS-1:0] BANK = b;

      assign direct_drain_read[b] = issue & (phase == 2'd0) & (offset[BANK_BITS-1:0] == BANK);
    end
  endgenerate

  assign overflow_drain_read[0] = issue & (phase == 2'd1);
  assign overflow_drain_read[1] = issue & (phase == 2'd2);
  assign drain_row = offset[OFFSET_BITS-1:BANK_BITS];
  assign drain_index = index;

  // STAGE S: BANK DATA

  // bank data arrives in the cycle after the read; the tag says whose it is
  reg [SOURCES-1:0] read_source;
  reg               read_valid;
  reg [31:0]        read_key;

  always @(posedge drain_clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= issue;
  end

  always @(posedge drain_clk) begin
    read_source <= {overflow_drain_read, direct_drain_read};
    read_key <= direct_key;
  end

  // one-hot selection of the bank that was read
  reg [31:0] select_key;
  reg [63:0] select_sum;
  reg [31:0] select_count;
  reg [31:0] select_minmax;
  reg        select_entry_valid;
  integer    source;

  always @* begin
    select_key = {32{|read_source[DIRECT_BANKS-1:0]}} & read_key;
    select_sum = 64'd0;
    select_count = 32'd0;
    select_minmax = 32'd0;
    select_entry_valid = |read_source[DIRECT_BANKS-1:0];
    for (source = 0; source < DIRECT_BANKS; source = source + 1) begin
      select_sum = select_sum | ({64{read_source[source]}} & direct_drain_sum[64*source +: 64]);
      select_count = select_count | ({32{read_source[source]}} & direct_drain_count[32*source +: 32]);
      select_minmax = select_minmax | ({32{read_source[source]}} & direct_drain_minmax[32*source +: 32]);
    end
    for (source = 0; source < 2; source = source + 1) begin
      select_key = select_key | ({32{read_source[DIRECT_BANKS+source]}} & overflow_drain_key[32*source +: 32]);
      select_sum = select_sum | ({64{read_source[DIRECT_BANKS+source]}} & overflow_drain_sum[64*source +: 64]);
      select_count = select_count | ({32{read_source[DIRECT_BANKS+source]}} & overflow_drain_count[32*source +: 32]);
      select_minmax = select_minmax | ({32{read_source[DIRECT_BANKS+source]}} & overflow_drain_minmax[32*source +: 32]);
      select_entry_valid = select_entry_valid | (read_source[DIRECT_BANKS+source] & overflow_drain_entry_valid[source]);
    end
  end

  // STAGE R: REGISTERED ENTRY

  // The bank data comes from far away and an overflow bank clears its valid bit behind the read,
  // so every read is captured here at the next edge.
  reg         entry_valid;
  reg [159:0] entry_data;
  reg         entry_used;

  wire entry_nonempty = entry_valid & entry_used & (entry_data[63:32] != 32'd0);
  wire entry_move;

  always @(posedge drain_clk) begin
    if (reset)
      entry_valid <= 1'b0;
    else
      entry_valid <= read_valid | (entry_nonempty & !entry_move);
  end

  always @(posedge drain_clk) begin
    if (read_valid) begin
      entry_data <= {select_key, select_sum, select_count, select_minmax};
      entry_used <= select_entry_valid;
    end
  end

  // STAGE H: NEWEST GROUP

  // The newest group waits here until a later group or the end of the drain shows whether it is last
  reg         hold_valid;
  reg [159:0] hold_data;
  reg         any_group;
  reg         final_sent;

  wire [1:0] queued;
  wire       room = queued != 2'd2;
  wire       final_now = issue_done & active & !read_valid & !entry_valid & !final_sent;
  wire       hold_release = hold_valid & (entry_nonempty | final_now) & room;
  wire       marker_push = final_now & !hold_valid & !any_group & room;

  assign entry_move = entry_nonempty & (!hold_valid | hold_release);
  assign group_emitted = entry_move;

  always @(posedge drain_clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      any_group <= 1'b0;
      final_sent <= 1'b0;
    end else if (start) begin
      hold_valid <= 1'b0;
      any_group <= 1'b0;
      final_sent <= 1'b0;
    end else begin
      hold_valid <= entry_move | (hold_valid & !hold_release);
      any_group <= any_group | entry_move;
      final_sent <= final_sent | (final_now & room);
    end
  end

  always @(posedge drain_clk) begin
    if (entry_move)
      hold_data <= entry_data;
  end

  wire         push = hold_release | marker_push;
  wire [159:0] push_data = {160{hold_release}} & hold_data;
  wire         push_last = final_now;

  // TWO-ENTRY BUFFER

  // Pops are applied one cycle late from flops so that result_ready drives nothing but the result
  // register's enable. The buffer's head and count are corrected here by the pop of the last edge.
  reg [1:0]   stored;
  reg         read_pointer;
  reg         write_pointer;
  reg [159:0] buffer_data0;
  reg [159:0] buffer_data1;
  reg [1:0]   buffer_last;
  reg         load_seen;
  reg         load_had_item;

  wire popped = load_seen & load_had_item;
  wire head = read_pointer ^ popped;

  assign queued = stored - {1'b0, popped};

  always @(posedge drain_clk) begin
    if (reset) begin
      stored <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      stored <= queued + {1'b0, push};
      read_pointer <= head;
      write_pointer <= write_pointer ^ push;
    end
  end

  always @(posedge drain_clk) begin
    if (push & !write_pointer) begin
      buffer_data0 <= push_data;
      buffer_last[0] <= push_last;
    end
    if (push & write_pointer) begin
      buffer_data1 <= push_data;
      buffer_last[1] <= push_last;
    end
  end

  // RESULT REGISTER

  // A queued item goes first; with the buffer empty the item pushed now goes straight through,
  // and the late pop then removes its copy from the buffer
  wire         next_valid = (queued != 2'd0) | push;
  wire [159:0] next_data = (queued != 2'd0) ? (head ? buffer_data1 : buffer_data0) : push_data;
  wire         next_last = (queued != 2'd0) ? buffer_last[head] : push_last;

  reg         output_valid;
  reg         output_last;
  reg [159:0] output_data;

  // result_ready arrives late and drives only this enable
  wire result_load = result_ready | !output_valid;

  always @(posedge drain_clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_last <= 1'b0;
    end else if (result_load) begin
      output_valid <= next_valid;
      output_last <= next_last;
    end
  end

  always @(posedge drain_clk) begin
    if (result_load)
      output_data <= next_data;
  end

  // late view of the load for the buffer
  always @(posedge drain_clk) begin
    if (reset) begin
      load_seen <= 1'b0;
      load_had_item <= 1'b0;
    end else begin
      load_seen <= result_load;
      load_had_item <= next_valid;
    end
  end

  // The port reset closes the stream from the assertion of rst_n, ahead of the next edge
  assign result_valid = output_valid & !port_reset;
  assign result_data = output_data;
  assign result_last = output_last;

  // ROOM FOR A READ

  // A read may issue when every item ahead of it fits in the buffer and the hold stage with no pop,
  // so the capture stage is always free when its data arrives
  wire [2:0] ahead = {1'b0, queued} + {2'b00, hold_valid} + {2'b00, entry_valid} + {2'b00, read_valid};

  assign issue = active & !issue_done & (ahead <= 3'd3);

  // END OF THE DRAIN

  reg last_shown;

  always @(posedge drain_clk) begin
    if (reset)
      last_shown <= 1'b0;
    else
      last_shown <= output_valid & output_last;
  end

  wire last_taken = load_seen & last_shown;

  always @(posedge drain_clk) begin
    if (reset) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      active <= start | (active & !last_taken);
      done <= last_taken & active;
    end
  end

endmodule
