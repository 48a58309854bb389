// Column sequence, commands, counters and status of the clk domain.
module gbu_ctrl #(
  parameter DIRECT_BANKS = 8
) (
  input                     clk,
  input                     reset,
  input                     test_enable,
  input                     command_valid,
  input      [3:0]          command_index,
  input                     command_write,
  input      [2:0]          command_data,   // write data bits 9, 8 and 0
  output                    command_ready,
  output reg [31:0]         response_data,
  output reg                response_error,
  input                     config_agg_max,
  input      [1:0]          config_base_mode,
  input      [7:0]          config_share,
  input      [31:0]         config_base,
  output reg                status_done,
  output reg                status_error,
  input                     c0_valid,
  input      [3:0]          c0_mask,
  input                     c0_last,
  output reg                accept_enable,
  output reg                aggregate,
  output reg                hash_only,
  output reg                agg_max,
  output reg [31:0]         base,
  output reg                config_load,
  output reg                sample,
  output reg                decide_start,
  output reg [7:0]          share,
  input                     decide_done,
  input      [31:0]         decided_base,
  input                     decided_hash_only,
  input      [31:0]         sample_min,
  input      [31:0]         sample_max,
  input      [31:0]         sample_count,
  input                     xbar_busy,
  input      [DIRECT_BANKS-1:0] direct_busy,
  input      [1:0]          overflow_busy,
  input      [1:0]          overflow_drop,
  input      [5:0]          overflow_drop_count,
  output reg                drain_start,
  input                     drain_done,
  input                     group_emitted,
  output reg                clear_valid,
  output reg [6:0]          clear_row
);

  localparam [3:0] STATE_INIT = 4'd0;
  localparam [3:0] STATE_IDLE = 4'd1;
  localparam [3:0] STATE_SAMPLE = 4'd2;
  localparam [3:0] STATE_DECIDE = 4'd3;
  localparam [3:0] STATE_AGGREGATE = 4'd4;
  localparam [3:0] STATE_FLUSH = 4'd5;
  localparam [3:0] STATE_DRAIN = 4'd6;

  localparam [3:0] INDEX_COMMAND = 4'd4;
  localparam [3:0] INDEX_STATUS = 4'd5;
  localparam [3:0] INDEX_COLUMN_BASE = 4'd6;
  localparam [3:0] INDEX_SAMPLE_MIN = 4'd7;
  localparam [3:0] INDEX_SAMPLE_MAX = 4'd8;
  localparam [3:0] INDEX_SAMPLE_COUNT = 4'd9;
  localparam [3:0] INDEX_TUPLE_COUNT = 4'd10;
  localparam [3:0] INDEX_GROUP_COUNT = 4'd11;
  localparam [3:0] INDEX_DROP_COUNT = 4'd12;

  reg [3:0] state;
  reg [3:0] next_state;

  // COMMANDS

  // Requests wait until the init sweep has ended
  assign command_ready = state != STATE_INIT;

  wire take = command_valid & command_ready;
  wire start_write = take & command_write & (command_index == INDEX_COMMAND) & command_data[0];
  wire start = start_write & (state == STATE_IDLE);
  wire status_write = take & command_write & (command_index == INDEX_STATUS);
  wire decided = decide_done & (state == STATE_DECIDE);

  // FLUSH

  // The pipeline is empty when C0, the crossbar and every bank have been idle for three cycles
  reg  [1:0] quiet;
  wire idle = !c0_valid & !xbar_busy & !(|direct_busy) & !(|overflow_busy);
  wire flushed = quiet == 2'd3;

  always @(posedge clk) begin
    if (reset)
      quiet <= 2'd0;
    else if ((state != STATE_FLUSH) | !idle)
      quiet <= 2'd0;
    else if (!flushed)
      quiet <= quiet + 2'd1;
  end

  // STATE

  wire pass_end = c0_valid & c0_last;

  always @* begin
    next_state = state;
    case (state)
      STATE_INIT:
        if (clear_row == 7'd127)
          next_state = STATE_IDLE;
      STATE_IDLE:
        if (start)
          next_state = (config_base_mode == 2'd0) ? STATE_SAMPLE : STATE_AGGREGATE;
      STATE_SAMPLE:
        if (pass_end)
          next_state = STATE_DECIDE;
      STATE_DECIDE:
        if (decide_done)
          next_state = STATE_AGGREGATE;
      STATE_AGGREGATE:
        if (pass_end)
          next_state = STATE_FLUSH;
      STATE_FLUSH:
        if (flushed)
          next_state = STATE_DRAIN;
      STATE_DRAIN:
        if (drain_done)
          next_state = STATE_IDLE;
      default:
        next_state = STATE_IDLE;
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_INIT;
      accept_enable <= 1'b0;
      aggregate <= 1'b0;
      sample <= 1'b0;
      decide_start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      state <= next_state;
      accept_enable <= (next_state == STATE_SAMPLE) | (next_state == STATE_AGGREGATE);
      aggregate <= next_state == STATE_AGGREGATE;
      sample <= next_state == STATE_SAMPLE;
      decide_start <= (state == STATE_SAMPLE) & (next_state == STATE_DECIDE);
      drain_start <= (state == STATE_FLUSH) & (next_state == STATE_DRAIN);
    end
  end

  // INIT SWEEP

  wire sweep_clk;

  gbu_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      ((state == STATE_INIT) | reset),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  // Every bank writes zeros to clear_row while clear_valid is high, one row a cycle
  always @(posedge sweep_clk) begin
    if (reset) begin
      clear_valid <= 1'b1;
      clear_row <= 7'd0;
    end else if (state == STATE_INIT) begin
      clear_valid <= clear_row != 7'd127;
      clear_row <= clear_row + 7'd1;
    end
  end

  // COLUMN CONFIGURATION

  // The column registers change only with START, which needs command_valid, or at the end of DECIDE
  wire column_clk;

  gbu_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (command_valid | decide_done | reset),
    .test_enable (test_enable),
    .gated_clk   (column_clk)
  );

  always @(posedge column_clk) begin
    if (reset) begin
      agg_max <= 1'b0;
      share <= 8'd0;
      hash_only <= 1'b0;
      base <= 32'd0;
    end else if (start) begin
      agg_max <= config_agg_max;
      share <= config_share;
      hash_only <= config_base_mode[1];
      base <= (config_base_mode == 2'd1) ? config_base : 32'd0;
    end else if (decided) begin
      hash_only <= decided_hash_only;
      base <= decided_base;
    end
  end

  // The admission unit copies base and hash_only one edge after they change
  always @(posedge clk) begin
    if (reset)
      config_load <= 1'b0;
    else
      config_load <= start | decided;
  end

  // STATUS

  // A new event wins over a clear written in the same cycle
  wire drop_any = |overflow_drop;
  wire column_done = (state == STATE_DRAIN) & drain_done;

  always @(posedge clk) begin
    if (reset) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
    end else if (start) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_done <= column_done | (status_done & !(status_write & command_data[1]));
      status_error <= drop_any | (status_error & !(status_write & command_data[2]));
    end
  end

  // COUNTERS

  reg [31:0] tuple_count;
  reg [31:0] group_count;
  reg [31:0] drop_count;
  reg [31:0] sampled_min;
  reg [31:0] sampled_max;
  reg [31:0] sampled_count;

  wire [2:0] lanes = {2'b00, c0_mask[0]} + {2'b00, c0_mask[1]} + {2'b00, c0_mask[2]} + {2'b00, c0_mask[3]};
  wire [2:0] drop0 = {3{overflow_drop[0]}} & overflow_drop_count[2:0];
  wire [2:0] drop1 = {3{overflow_drop[1]}} & overflow_drop_count[5:3];

  wire tuple_clk;
  wire event_clk;

  gbu_clock_gate u_tuple_gate (
    .clk         (clk),
    .enable      ((c0_valid & aggregate) | command_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (tuple_clk)
  );

  gbu_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (group_emitted | drop_any | command_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always @(posedge tuple_clk) begin
    if (reset | start)
      tuple_count <= 32'd0;
    else if (c0_valid & aggregate)
      tuple_count <= tuple_count + {29'd0, lanes};
  end

  always @(posedge event_clk) begin
    if (reset | start) begin
      group_count <= 32'd0;
      drop_count <= 32'd0;
    end else begin
      if (group_emitted)
        group_count <= group_count + 32'd1;
      if (drop_any)
        drop_count <= drop_count + {28'd0, {1'b0, drop0} + {1'b0, drop1}};
    end
  end

  always @(posedge column_clk) begin
    if (reset | start) begin
      sampled_min <= 32'd0;
      sampled_max <= 32'd0;
      sampled_count <= 32'd0;
    end else if (decided) begin
      sampled_min <= sample_min;
      sampled_max <= sample_max;
      sampled_count <= sample_count;
    end
  end

  // RESPONSE

  // The response is held without reset so that it stays stable for the APB side through a clk reset
  reg [31:0] read_value;

  always @* begin
    case (command_index)
      INDEX_STATUS:
        read_value = {22'd0, status_error, status_done, 3'd0, hash_only, state};
      INDEX_COLUMN_BASE:
        read_value = base;
      INDEX_SAMPLE_MIN:
        read_value = sampled_min;
      INDEX_SAMPLE_MAX:
        read_value = sampled_max;
      INDEX_SAMPLE_COUNT:
        read_value = sampled_count;
      INDEX_TUPLE_COUNT:
        read_value = tuple_count;
      INDEX_GROUP_COUNT:
        read_value = group_count;
      INDEX_DROP_COUNT:
        read_value = drop_count;
      default:
        read_value = 32'd0;
    endcase
  end

  wire response_clk;

  gbu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (command_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    if (take) begin
      response_data <= command_write ? 32'd0 : read_value;
      response_error <= start_write & (state != STATE_IDLE);
    end
  end

endmodule
