// Four-state reset check that no control output of gbu is unknown after either reset.
`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam RESET_CLK_CYCLES = 4;
  localparam RESET_PCLK_CYCLES = 4;
  localparam SWEEP_CLK_CYCLES = 140;
  localparam CHECK_CLK_CYCLES = 400;
  localparam ACCESS_PCLK_CYCLES = 50;
  localparam [31:0] ID_VALUE = 32'h47420108;
  localparam [31:0] STATUS_IDLE = 32'h00000001;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          pclk = 1'b0;
  reg          presetn = 1'b0;
  reg          result_ready = 1'b0;
  reg  [11:0]  paddr = 12'd0;
  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [31:0]  pwdata = 32'd0;

  wire         tuple_ready;
  wire         result_valid;
  wire [159:0] result_data;
  wire         result_last;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire [16:0]  scan_out;

  gbu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tuple_valid  (1'b0),
    .tuple_ready  (tuple_ready),
    .tuple_key    (128'd0),
    .tuple_value  (256'd0),
    .tuple_mask   (4'd0),
    .tuple_last   (1'b0),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS

  // pclk is offset from clk so that no edges of the two coincide
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #0.37;
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  // OUTPUT CHECK

  reg          checking = 1'b0;
  reg  [8*24-1:0] phase = "power-up";
  integer      failures = 0;
  integer      checked_edges = 0;

  task report(input [8*16-1:0] name);
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("FAIL %0s unknown at %0t (%0s)", name, $realtime, phase);
    end
  endtask

  task check_outputs;
    begin
      checked_edges = checked_edges + 1;
      if (^tuple_ready === 1'bx)
        report("tuple_ready");
      if (^result_valid === 1'bx)
        report("result_valid");
      if (^result_last === 1'bx)
        report("result_last");
      if (^pready === 1'bx)
        report("pready");
      if (^pslverr === 1'bx)
        report("pslverr");
      if (^irq === 1'bx)
        report("irq");
      if (^scan_out === 1'bx)
        report("scan_out");
      if (psel & penable & !pwrite & (pready === 1'b1) & (^prdata === 1'bx))
        report("prdata");
    end
  endtask

  always @(posedge clk)
    if (checking)
      check_outputs;

  always @(posedge pclk)
    if (checking)
      check_outputs;

  // APB READ

  // Setup and access phases start just after a pclk edge; the read ends at the edge with pready high
  task apb_read(input [11:0] address, input [31:0] expected);
    integer waited;
    begin
      @(posedge pclk);
      #1;
      paddr = address;
      pwrite = 1'b0;
      psel = 1'b1;
      @(posedge pclk);
      #1;
      penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && waited < ACCESS_PCLK_CYCLES) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (pready !== 1'b1) begin
        failures = failures + 1;
        $display("FAIL read of 0x%03h not completed in %0d pclk cycles at %0t (%0s)", address, ACCESS_PCLK_CYCLES, $realtime, phase);
      end else if (pslverr !== 1'b0 || prdata !== expected) begin
        failures = failures + 1;
        $display("FAIL read of 0x%03h returned %h, pslverr %b, expected %h at %0t (%0s)", address, prdata, pslverr, expected, $realtime, phase);
      end
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  // WINDOW AFTER A RESET

  // The sweep wait covers the synchronizer, the 128 rows of the init sweep and some margin
  task observe(input [8*24-1:0] name);
    begin
      phase = name;
      repeat (SWEEP_CLK_CYCLES) @(posedge clk);
      apb_read(12'h000, ID_VALUE);
      apb_read(12'h014, STATUS_IDLE);
      repeat (CHECK_CLK_CYCLES) @(posedge clk);
    end
  endtask

  // Resets are asserted and released between edges, away from both clocks
  task reset_clk_alone;
    begin
      @(negedge clk);
      #0.21;
      phase = "rst_n alone low";
      rst_n = 1'b0;
      repeat (RESET_CLK_CYCLES) @(negedge clk);
      #0.21;
      rst_n = 1'b1;
    end
  endtask

  task reset_pclk_alone;
    begin
      @(negedge pclk);
      #0.43;
      phase = "presetn alone low";
      presetn = 1'b0;
      repeat (RESET_PCLK_CYCLES) @(negedge pclk);
      #0.43;
      presetn = 1'b1;
    end
  endtask

  // SEQUENCES

  // From power-up both resets are low. In the together run they are released together after the
  // longer minimum; in the minimum run each is released after its own minimum.
  reg [8*16-1:0] order;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("order=%s", order))
      order = "together";
    if ($test$plusargs("result_ready"))
      result_ready = 1'b1;

    if (order == "together") begin
      #(RESET_PCLK_CYCLES * PCLK_PERIOD + 0.21);
      rst_n = 1'b1;
      presetn = 1'b1;
    end else if (order == "minimum") begin
      fork
        #(RESET_CLK_CYCLES * CLK_PERIOD + 0.21) rst_n = 1'b1;
        #(RESET_PCLK_CYCLES * PCLK_PERIOD + 0.21) presetn = 1'b1;
      join
    end else begin
      $display("FAIL unknown order %0s", order);
      $fatal(1);
    end

    checking = 1'b1;
    observe("after power-up reset");

    reset_clk_alone;
    observe("after rst_n alone");

    reset_pclk_alone;
    observe("after presetn alone");

    if (failures > 0 || checked_edges == 0) begin
      $display("FAIL reset_xsim %0s: %0d failures in %0d checked edges", order, failures, checked_edges);
      $fatal(1);
    end
    $display("PASS reset_xsim %0s result_ready=%b: no control output unknown in %0d checked edges", order, result_ready, checked_edges);
    $finish;
  end

  // time-out
  initial begin
    #20000;
    $display("FAIL reset_xsim time-out at %0t (%0s)", $realtime, phase);
    $fatal(1);
  end

endmodule
