// Group-by aggregation unit with direct and overflow banks, drain and APB registers.
module gbu #(
  parameter DIRECT_BANKS = 8
) (
  input          clk,
  input          rst_n,
  input          tuple_valid,
  output         tuple_ready,
  input  [127:0] tuple_key,
  input  [255:0] tuple_value,
  input  [3:0]   tuple_mask,
  input          tuple_last,
  output         result_valid,
  input          result_ready,
  output [159:0] result_data,
  output         result_last,
  input          pclk,
  input          presetn,
  // bits 1:0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input          psel,
  input          penable,
  input          pwrite,
  input  [31:0]  pwdata,
  output [31:0]  prdata,
  output         pready,
  output         pslverr,
  output         irq,
  input          scan_en,
  input          test_mode,
  // the flow connects scan_in when it stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [16:0]  scan_out
);

  localparam N = DIRECT_BANKS;
  localparam BANKS = N + 2;

  // RESETS

  wire reset;
  wire pclk_reset;

  gbu_reset_sync u_reset_sync_clk (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  gbu_reset_sync u_reset_sync_pclk (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (pclk_reset)
  );

  // The two stream handshakes drop as rst_n falls, before the first clk edge can clear their flops.
  // Each port has a synchronizer of its own at its edge, which keeps that path short. It may release
  // an edge apart from the main one, while the init sweep still holds both handshakes low.
  wire ready_reset;
  wire result_reset;

  gbu_reset_sync u_reset_sync_ready (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (ready_reset)
  );

  gbu_reset_sync u_reset_sync_result (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (result_reset)
  );

  // The flow stitches the scan chains
  assign scan_out = 17'd0;

  // COLUMN CONTROL SIGNALS

  wire        accept_enable;
  wire        aggregate;
  wire        hash_only;
  wire        agg_max;
  wire [31:0] base;
  wire        config_load;

  // CAPTURE AND ADMISSION

  wire         c0_valid;
  wire [3:0]   c0_mask;
  wire [127:0] c0_key;
  wire [255:0] c0_value;
  wire         c0_last;

  gbu_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .accept_enable (accept_enable),
    .tuple_valid   (tuple_valid),
    .tuple_key     (tuple_key),
    .tuple_value   (tuple_value),
    .tuple_mask    (tuple_mask),
    .tuple_last    (tuple_last),
    .tuple_ready   (tuple_ready),
    .c0_valid      (c0_valid),
    .c0_mask       (c0_mask),
    .c0_key        (c0_key),
    .c0_value      (c0_value),
    .c0_last       (c0_last)
  );

  gbu_admit #(
    .DIRECT_BANKS (N)
  ) u_admit (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (ready_reset),
    .test_enable   (scan_en),
    .tuple_valid   (tuple_valid),
    .tuple_key     (tuple_key),
    .tuple_mask    (tuple_mask),
    .tuple_last    (tuple_last),
    .accept_enable (accept_enable),
    .aggregate     (aggregate),
    .hash_only     (hash_only),
    .base          (base),
    .config_load   (config_load),
    .tuple_ready   (tuple_ready)
  );

  // CLASSIFY AND FOLD

  wire [4*BANKS-1:0] lane_target;
  wire [27:0]        lane_index;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane
      gbu_lane #(
        .DIRECT_BANKS (N)
      ) u_lane (
        .key       (c0_key[32*i +: 32]),
        .base      (base),
        .hash_only (hash_only),
        .target    (lane_target[BANKS*i +: BANKS]),
        .index     (lane_index[7*i +: 7])
      );
    end
  endgenerate

  wire         beat_enter;
  wire [3:0]   lane_valid;
  wire [255:0] lane_sum;
  wire [11:0]  lane_count;
  wire [127:0] lane_minmax;

  gbu_combine u_combine (
    .c0_valid    (c0_valid),
    .c0_mask     (c0_mask),
    .c0_key      (c0_key),
    .c0_value    (c0_value),
    .aggregate   (aggregate),
    .agg_max     (agg_max),
    .beat_enter  (beat_enter),
    .lane_valid  (lane_valid),
    .lane_sum    (lane_sum),
    .lane_count  (lane_count),
    .lane_minmax (lane_minmax)
  );

  // CROSSBAR

  wire [N-1:0]    direct_valid;
  wire [N*7-1:0]  direct_row;
  wire [N*64-1:0] direct_sum;
  wire [N*3-1:0]  direct_count;
  wire [N*32-1:0] direct_minmax;
  wire [1:0]      overflow_valid;
  wire [63:0]     overflow_key;
  wire [11:0]     overflow_pair;
  wire [127:0]    overflow_sum;
  wire [5:0]      overflow_count;
  wire [63:0]     overflow_minmax;
  wire            xbar_busy;

  gbu_xbar #(
    .DIRECT_BANKS (N)
  ) u_xbar (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .beat_enter      (beat_enter),
    .lane_valid      (lane_valid),
    .lane_target     (lane_target),
    .lane_index      (lane_index),
    .lane_key        (c0_key),
    .lane_sum        (lane_sum),
    .lane_count      (lane_count),
    .lane_minmax     (lane_minmax),
    .direct_valid    (direct_valid),
    .direct_row      (direct_row),
    .direct_sum      (direct_sum),
    .direct_count    (direct_count),
    .direct_minmax   (direct_minmax),
    .overflow_valid  (overflow_valid),
    .overflow_key    (overflow_key),
    .overflow_pair   (overflow_pair),
    .overflow_sum    (overflow_sum),
    .overflow_count  (overflow_count),
    .overflow_minmax (overflow_minmax),
    .busy            (xbar_busy)
  );

  // BANKS

  wire        clear_valid;
  wire [6:0]  clear_row;
  wire [N-1:0] direct_drain_read;
  wire [6:0]  drain_row;
  wire [1:0]  overflow_drain_read;
  wire [7:0]  drain_index;

  wire [N*32-1:0] direct_drain_count;
  wire [N*64-1:0] direct_drain_sum;
  wire [N*32-1:0] direct_drain_minmax;
  wire [N-1:0]    direct_busy;

  genvar b;
  generate
    for (b = 0; b < N; b = b + 1) begin : g_direct
      gbu_direct_bank u_direct_bank (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (scan_en),
        .agg_max       (agg_max),
        .update_valid  (direct_valid[b]),
        .update_row    (direct_row[7*b +: 7]),
        .update_sum    (direct_sum[64*b +: 64]),
        .update_count  (direct_count[3*b +: 3]),
        .update_minmax (direct_minmax[32*b +: 32]),
        .clear_valid   (clear_valid),
        .clear_row     (clear_row),
        .drain_read    (direct_drain_read[b]),
        .drain_row     (drain_row),
        .drain_count   (direct_drain_count[32*b +: 32]),
        .drain_sum     (direct_drain_sum[64*b +: 64]),
        .drain_minmax  (direct_drain_minmax[32*b +: 32]),
        .busy          (direct_busy[b])
      );
    end
  endgenerate

  wire [1:0]   overflow_drain_entry_valid;
  wire [63:0]  overflow_drain_key;
  wire [63:0]  overflow_drain_count;
  wire [127:0] overflow_drain_sum;
  wire [63:0]  overflow_drain_minmax;
  wire [1:0]   overflow_busy;
  wire [1:0]   overflow_drop;
  wire [5:0]   overflow_drop_count;

  generate
    for (b = 0; b < 2; b = b + 1) begin : g_overflow
      gbu_overflow_bank u_overflow_bank (
        .clk               (clk),
        .reset             (reset),
        .test_enable       (scan_en),
        .agg_max           (agg_max),
        .update_valid      (overflow_valid[b]),
        .update_key        (overflow_key[32*b +: 32]),
        .update_pair       (overflow_pair[6*b +: 6]),
        .update_sum        (overflow_sum[64*b +: 64]),
        .update_count      (overflow_count[3*b +: 3]),
        .update_minmax     (overflow_minmax[32*b +: 32]),
        .clear_valid       (clear_valid),
        .clear_row         (clear_row),
        .drain_read        (overflow_drain_read[b]),
        .drain_index       (drain_index),
        .drain_entry_valid (overflow_drain_entry_valid[b]),
        .drain_key         (overflow_drain_key[32*b +: 32]),
        .drain_count       (overflow_drain_count[32*b +: 32]),
        .drain_sum         (overflow_drain_sum[64*b +: 64]),
        .drain_minmax      (overflow_drain_minmax[32*b +: 32]),
        .busy              (overflow_busy[b]),
        .drop              (overflow_drop[b]),
        .drop_count        (overflow_drop_count[3*b +: 3])
      );
    end
  endgenerate

  // SAMPLER

  wire        sample;
  wire        decide_start;
  wire [7:0]  share;
  wire        decide_done;
  wire [31:0] decided_base;
  wire        decided_hash_only;
  wire [31:0] sample_min;
  wire [31:0] sample_max;
  wire [31:0] sample_count;

  gbu_sampler u_sampler (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .sample            (sample),
    .c0_valid          (c0_valid),
    .c0_mask           (c0_mask),
    .c0_key            (c0_key),
    .decide_start      (decide_start),
    .share             (share),
    .decide_done       (decide_done),
    .decided_base      (decided_base),
    .decided_hash_only (decided_hash_only),
    .sample_min        (sample_min),
    .sample_max        (sample_max),
    .sample_count      (sample_count)
  );

  // DRAIN

  wire drain_start;
  wire drain_done;
  wire group_emitted;

  gbu_drain #(
    .DIRECT_BANKS (N)
  ) u_drain (
    .clk                        (clk),
    .reset                      (reset),
    .port_reset                 (result_reset),
    .test_enable                (scan_en),
    .start                      (drain_start),
    .base                       (base),
    .result_ready               (result_ready),
    .direct_drain_count         (direct_drain_count),
    .direct_drain_sum           (direct_drain_sum),
    .direct_drain_minmax        (direct_drain_minmax),
    .overflow_drain_entry_valid (overflow_drain_entry_valid),
    .overflow_drain_key         (overflow_drain_key),
    .overflow_drain_count       (overflow_drain_count),
    .overflow_drain_sum         (overflow_drain_sum),
    .overflow_drain_minmax      (overflow_drain_minmax),
    .result_valid               (result_valid),
    .result_data                (result_data),
    .result_last                (result_last),
    .done                       (drain_done),
    .direct_drain_read          (direct_drain_read),
    .drain_row                  (drain_row),
    .overflow_drain_read        (overflow_drain_read),
    .drain_index                (drain_index),
    .group_emitted              (group_emitted)
  );

  // CONTROL

  wire        command_valid;
  wire        command_ready;
  wire [3:0]  request_index;
  wire        request_write;
  wire [2:0]  request_data;
  wire [31:0] response_data;
  wire        response_error;
  wire        config_agg_max;
  wire [1:0]  config_base_mode;
  wire [7:0]  config_share;
  wire [31:0] config_base;
  wire        status_done;
  wire        status_error;

  gbu_ctrl #(
    .DIRECT_BANKS (N)
  ) u_ctrl (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .command_valid       (command_valid),
    .command_index       (request_index),
    .command_write       (request_write),
    .command_data        (request_data),
    .command_ready       (command_ready),
    .response_data       (response_data),
    .response_error      (response_error),
    .config_agg_max      (config_agg_max),
    .config_base_mode    (config_base_mode),
    .config_share        (config_share),
    .config_base         (config_base),
    .status_done         (status_done),
    .status_error        (status_error),
    .c0_valid            (c0_valid),
    .c0_mask             (c0_mask),
    .c0_last             (c0_last),
    .accept_enable       (accept_enable),
    .aggregate           (aggregate),
    .hash_only           (hash_only),
    .agg_max             (agg_max),
    .base                (base),
    .config_load         (config_load),
    .sample              (sample),
    .decide_start        (decide_start),
    .share               (share),
    .decide_done         (decide_done),
    .decided_base        (decided_base),
    .decided_hash_only   (decided_hash_only),
    .sample_min          (sample_min),
    .sample_max          (sample_max),
    .sample_count        (sample_count),
    .xbar_busy           (xbar_busy),
    .direct_busy         (direct_busy),
    .overflow_busy       (overflow_busy),
    .overflow_drop       (overflow_drop),
    .overflow_drop_count (overflow_drop_count),
    .drain_start         (drain_start),
    .drain_done          (drain_done),
    .group_emitted       (group_emitted),
    .clear_valid         (clear_valid),
    .clear_row           (clear_row)
  );

  // APB REGISTERS AND CROSSING

  wire request;
  wire response_valid;
  wire clk_domain_reset;
  wire irq_done;
  wire irq_error;

  gbu_csr #(
    .DIRECT_BANKS (N)
  ) u_csr (
    .pclk             (pclk),
    .reset            (pclk_reset),
    .word_address     (paddr[11:2]),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .request          (request),
    .request_index    (request_index),
    .request_write    (request_write),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .clk_domain_reset (clk_domain_reset),
    .response_data    (response_data),
    .response_error   (response_error),
    .config_agg_max   (config_agg_max),
    .config_base_mode (config_base_mode),
    .config_share     (config_share),
    .config_base      (config_base),
    .irq_done         (irq_done),
    .irq_error        (irq_error)
  );

  gbu_cdc u_cdc (
    .clk            (clk),
    .clk_reset      (reset),
    .pclk           (pclk),
    .pclk_reset     (pclk_reset),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .request        (request),
    .response_valid (response_valid),
    .clk_domain_reset (clk_domain_reset),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .status_done    (status_done),
    .status_error   (status_error),
    .irq_done       (irq_done),
    .irq_error      (irq_error)
  );

endmodule
