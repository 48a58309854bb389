Power breakdown of run 16 on the workload
=========================================

The figures below come from run 16's sign-off: its power check's figures, its table of the power of every cell at the typical corner (TT) on the workload's toggle rates, those toggle rates, and the final netlist. This file is written by ``scripts/power_table.py`` (``make power-table``), which fails on a missing input, a line it cannot read or a figure that is not there. Two openroad sessions of ``flow/report_power.tcl`` on the same layout and toggle rates add the flip-flops' clock-pin power at TT and the power of every cell at the slow corner (SS).

The toggle rates are those of the whole workload run, 11,223 cycles of ``clk`` (11,223 ns): reset, the register files' init sweep, the sampling pass, the aggregation pass (16,000 tuples in 4,453 cycles), flush and drain. They cannot be split by pass, so every rate and power below is the whole run's average, not the aggregation pass's. Glitches are left out, since the toggle rates come from a simulation without cell delays.

Sign-off's figures
------------------

The power check's figures, as ``report.json`` names them (``98.74 mW on the run test=workload, mode func, corner TT``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``power_mw``
     - 98.739 mW
   * - ``internal_power_mw``
     - 32.860 mW
   * - ``switching_power_mw``
     - 7.679 mW
   * - ``leakage_power_mw``
     - 3.200 mW
   * - ``clock_power_mw``
     - 9.452 mW
   * - ``sequential_power_mw``
     - 7.270 mW
   * - ``combinational_power_mw``
     - 6.491 mW
   * - ``macro_power_mw``
     - 75.525 mW
   * - ``pad_power_mw``
     - 0.000 mW
   * - ``workload_ns``
     - 11,223.473 ns
   * - ``workload_energy_nj``
     - 1,108.197 nJ

Internal, switching and leakage power sum to 43.739 mW, the power of every cell in the table, the 22 register files' Liberty power (20.525 mW) among them. The total adds the register files' specification power on top (55.000 mW, 2.50 mW each), and ``macro_power_mw`` is the two together. The standard cells draw 23.214 mW, which is also the sum of the clock, sequential and combinational figures (23.214 mW). Every share below is a share of these 23.214 mW, so a 10% cut of the standard-cell power is 2.32 mW. The register files' Liberty power splits into 17.550 mW internal, 0.139 mW switching and 2.836 mW leakage.

By cell class
-------------

Flip-flops and clock gates are found by their Liberty cells. The clock tree is every buffer and inverter reached from ``clk`` or ``pclk`` through buffers, inverters and clock gates. Hold buffers and repair buffers are the flow's cells named by the step that added them (below), outside the clock tree. Combinational logic is the rest: synthesis cells, resized or not.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - flip-flops
     - 15,062
     - 6.644
     - 0.580
     - 0.047
     - 7.270
     - 31.3%
   * - clock gates
     - 206
     - 0.098
     - 0.085
     - 0.001
     - 0.184
     - 0.8%
   * - clock tree
     - 3,416
     - 6.046
     - 3.092
     - 0.131
     - 9.269
     - 39.9%
   * - hold buffers
     - 5,013
     - 0.405
     - 0.227
     - 0.006
     - 0.637
     - 2.7%
   * - repair and port buffers
     - 5,448
     - 0.320
     - 1.129
     - 0.023
     - 1.471
     - 6.3%
   * - combinational logic
     - 74,273
     - 1.798
     - 2.428
     - 0.157
     - 4.383
     - 18.9%
   * - tie cells
     - 1,427
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - taps and fill
     - 144,625
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 249,470
     - 15.310
     - 7.540
     - 0.364
     - 23.214
     - 100.0%

The register files are left out above (22 cells, 20.525 mW of Liberty power). The clock tree and the gates (9.452 mW) are what sign-off counts as clock power (9.452 mW), the flip-flops (7.270 mW) its sequential power (7.270 mW), and the other standard cells (6.491 mW) its combinational power (6.491 mW).

By unit
-------

A cell whose name carries a unit's instance belongs to that unit (16,695 cells). A synthesis cell whose output net in the synthesis netlist carries a unit's name belongs to that unit (2,897 cells). Every other cell is given to the unit that it drives through cells of no unit (85,253 cells), or to the row of several units where it drives more than one. The lanes and the combine stage hold no registers, so their logic shows under the unit whose names its nets carry, or that it drives. The clock tree's upper levels are in the row of several units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
     - Largest class
   * - g_direct[0].u_direct_bank
     - 2,656
     - 0.409
     - 0.210
     - 0.007
     - 0.626
     - 2.7%
     - flip-flops 35.9%
   * - g_direct[1].u_direct_bank
     - 2,657
     - 0.360
     - 0.183
     - 0.006
     - 0.550
     - 2.4%
     - flip-flops 41.2%
   * - g_direct[2].u_direct_bank
     - 2,714
     - 0.360
     - 0.198
     - 0.007
     - 0.564
     - 2.4%
     - flip-flops 41.6%
   * - g_direct[3].u_direct_bank
     - 2,683
     - 0.326
     - 0.206
     - 0.007
     - 0.539
     - 2.3%
     - flip-flops 42.0%
   * - g_direct[4].u_direct_bank
     - 2,729
     - 0.397
     - 0.237
     - 0.008
     - 0.642
     - 2.8%
     - flip-flops 35.2%
   * - g_direct[5].u_direct_bank
     - 2,659
     - 0.327
     - 0.195
     - 0.008
     - 0.529
     - 2.3%
     - flip-flops 44.1%
   * - g_direct[6].u_direct_bank
     - 2,758
     - 0.350
     - 0.207
     - 0.007
     - 0.563
     - 2.4%
     - flip-flops 41.4%
   * - g_direct[7].u_direct_bank
     - 2,830
     - 0.376
     - 0.245
     - 0.007
     - 0.628
     - 2.7%
     - flip-flops 36.2%
   * - g_lane[0].u_lane
     - 7
     - 0.001
     - 0.005
     - 0.000
     - 0.007
     - 0.0%
     - combinational logic 100.0%
   * - g_lane[1].u_lane
     - 7
     - 0.002
     - 0.004
     - 0.000
     - 0.006
     - 0.0%
     - combinational logic 100.0%
   * - g_lane[2].u_lane
     - 7
     - 0.001
     - 0.002
     - 0.000
     - 0.004
     - 0.0%
     - combinational logic 100.0%
   * - g_lane[3].u_lane
     - 7
     - 0.001
     - 0.004
     - 0.000
     - 0.005
     - 0.0%
     - combinational logic 100.0%
   * - g_overflow[0].u_overflow_bank
     - 10,553
     - 1.201
     - 0.411
     - 0.059
     - 1.671
     - 7.2%
     - clock tree 55.2%
   * - g_overflow[1].u_overflow_bank
     - 10,336
     - 1.263
     - 0.452
     - 0.058
     - 1.773
     - 7.6%
     - clock tree 58.1%
   * - u_admit
     - 988
     - 0.284
     - 0.072
     - 0.006
     - 0.362
     - 1.6%
     - flip-flops 53.2%
   * - u_cdc
     - 38
     - 0.007
     - 0.000
     - 0.000
     - 0.008
     - 0.0%
     - flip-flops 98.1%
   * - u_csr
     - 421
     - 0.016
     - 0.004
     - 0.002
     - 0.022
     - 0.1%
     - flip-flops 52.6%
   * - u_ctrl
     - 1,852
     - 0.497
     - 0.082
     - 0.004
     - 0.583
     - 2.5%
     - flip-flops 61.5%
   * - u_drain
     - 6,802
     - 0.350
     - 0.202
     - 0.019
     - 0.571
     - 2.5%
     - flip-flops 35.7%
   * - u_ingress
     - 2,378
     - 1.283
     - 0.584
     - 0.005
     - 1.872
     - 8.1%
     - flip-flops 48.3%
   * - u_reset_sync_clk
     - 6
     - 0.003
     - 0.000
     - 0.000
     - 0.003
     - 0.0%
     - flip-flops 99.9%
   * - u_reset_sync_pclk
     - 6
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
     - flip-flops 99.5%
   * - u_sampler
     - 29,123
     - 2.970
     - 0.995
     - 0.076
     - 4.041
     - 17.4%
     - flip-flops 45.5%
   * - u_xbar
     - 10,708
     - 1.961
     - 1.467
     - 0.030
     - 3.459
     - 14.9%
     - combinational logic 54.2%
   * - (drives nothing)
     - 1,371
     - 0.884
     - 0.000
     - 0.022
     - 0.905
     - 3.9%
     - clock tree 100.0%
   * - (several units)
     - 8,171
     - 1.676
     - 1.560
     - 0.026
     - 3.262
     - 14.1%
     - clock tree 78.9%
   * - (top-level ports)
     - 378
     - 0.003
     - 0.015
     - 0.000
     - 0.019
     - 0.1%
     - repair and port buffers 81.6%
   * - total
     - 104,845
     - 15.310
     - 7.540
     - 0.364
     - 23.214
     - 100.0%
     - 

By threshold voltage
--------------------

Standard cells by the suffix of their name (``_L``, ``_SL``, ``_R``), at TT, with the leakage of the same cells at SS from the slow session:

.. list-table::
   :header-rows: 1

   * - Vt
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
     - Leakage at SS (mW)
     - Share of SS leakage
   * - LVT
     - 93,695
     - 8.659
     - 3.714
     - 0.125
     - 12.499
     - 53.8%
     - 1.191
     - 43.6%
   * - SLVT
     - 11,150
     - 6.651
     - 3.826
     - 0.239
     - 10.715
     - 46.2%
     - 1.543
     - 56.4%
   * - total
     - 104,845
     - 15.310
     - 7.540
     - 0.364
     - 23.214
     - 100.0%
     - 2.735
     - 100.0%

Clock network
-------------

The tree's cells and gates from sign-off's table, and the flip-flops' clock pins from the typical session. A tree cell's switching power is that of the net it drives, the register clock pins' load among them.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - clk: buffers, behind a gate
     - 1,598
     - 1.659
     - 1.081
     - 0.094
     - 2.834
     - 12.2%
   * - clk: buffers, free or above the gates
     - 357
     - 2.821
     - 1.808
     - 0.012
     - 4.641
     - 20.0%
   * - clk: delay buffers, free or above the gates
     - 81
     - 0.676
     - 0.197
     - 0.003
     - 0.876
     - 3.8%
   * - clk: dummy loads, behind a gate
     - 1,148
     - 0.390
     - 0.000
     - 0.019
     - 0.410
     - 1.8%
   * - clk: dummy loads, free or above the gates
     - 216
     - 0.492
     - 0.000
     - 0.002
     - 0.495
     - 2.1%
   * - clk: clock gates
     - 206
     - 0.098
     - 0.085
     - 0.001
     - 0.184
     - 0.8%
   * - pclk: buffers, free or above the gates
     - 9
     - 0.007
     - 0.005
     - 0.000
     - 0.013
     - 0.1%
   * - pclk: dummy loads, free or above the gates
     - 7
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.0%
   * - clk: flip-flop clock pins (internal)
     - 14,961
     - 5.507
     - 
     - 
     - 5.507
     - 23.7%
   * - pclk: flip-flop clock pins (internal)
     - 101
     - 0.012
     - 
     - 
     - 0.012
     - 0.1%
   * - total
     - 3,622 cells
     - 11.663
     - 3.177
     - 0.131
     - 14.972
     - 64.5%

The clock pins are separated in the typical session: with every other pin of each flip-flop held still at its duty, what is left of its internal power is its clock pin's. They draw 5.519 mW of the flip-flops' 6.644 mW of internal power (83.1%). With every pin toggling, the session gives the flip-flops 7.270 mW, against 7.270 mW in sign-off's table.

The seven delay buffers ``delaybuf_74_clk`` to ``delaybuf_80_clk`` run in one chain from the port ``clk`` to the free branch ``clk_regs``, which clocks 2,516 flip-flops and no clock gate. Together they draw 0.073 mW (0.063 internal, 0.009 switching, 0.000 leakage), 0.3% of the standard-cell power. The other 74 delay buffers sit in the tree above the clock gates, with no register clock pin below them outside a gate, and draw 0.803 mW.

The free branch below the chain is 297 buffers and inverters and 209 dummy loads, which draw 4.304 mW, and its flip-flops' clock pins draw 3.100 mW more: 7.404 mW, 31.9% of the standard-cell power, for 16.7% of the flip-flops.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Cell
     - Internal (uW)
     - Switching (uW)
     - Leakage (uW)
     - Total (uW)
   * - ``delaybuf_74_clk``
     - BUFx12_ASAP7_75t_SL
     - 13.01
     - 1.19
     - 0.04
     - 14.23
   * - ``delaybuf_75_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.55
     - 1.26
     - 0.04
     - 9.84
   * - ``delaybuf_76_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.33
     - 1.43
     - 0.04
     - 9.79
   * - ``delaybuf_77_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.35
     - 1.34
     - 0.04
     - 9.73
   * - ``delaybuf_78_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.36
     - 1.28
     - 0.04
     - 9.68
   * - ``delaybuf_79_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.34
     - 1.38
     - 0.04
     - 9.76
   * - ``delaybuf_80_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.35
     - 1.34
     - 0.04
     - 9.73

Clock gating
------------

The netlist has 15,062 flip-flops (15,054 scan flip-flops and 8 reset synchronizer flip-flops): 14,961 on ``clk`` and 101 on ``pclk``. Traced from each gate's output through the tree, 12,445 flip-flops sit behind one of the 206 clock gates: 83.2% of those on ``clk`` and 82.7% of the scan flip-flops. So do 44 of the 44 register-file clock pins. No gate sits behind another.

A gate's opening rate is the toggle rate of its output over that of its clock input. Weighted by flip-flops, the flip-flops on ``clk`` are clocked in 30.0% of the cycles (from each flip-flop's own clock pin: 30.0%), as many as 4,485 flip-flops clocked in every cycle. The gated ones alone are clocked in 15.8% of the cycles, and the 2,516 on free branches in every cycle.

In the table, flip-flops clocked is the number of flip-flops times the rate at which they are clocked, and flip-flops changing is the sum of the rates at which their outputs toggle, each toggle being a cycle in which a flip-flop took a new value. On ``clk`` that is 520 flip-flops a cycle against 4,485 clocked, so 11.6% of the clock edges that reach a flip-flop load a new value.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Gates
     - Flip-flops
     - Register-file clock pins
     - Opening rate
     - Flip-flops clocked, average
     - Flip-flops changing, average
   * - ``g_direct[*].u_direct_bank``
     - ``u_sram_count.u_write_gate``
     - 8
     - 0
     - 8
     - 0.186 to 0.195
     - 
     - 
   * - ``g_direct[*].u_direct_bank``
     - ``u_sram_count.u_read_gate``
     - 8
     - 0
     - 8
     - 0.174 to 0.184
     - 
     - 
   * - ``g_direct[*].u_direct_bank``
     - ``u_sram_sum.u_read_gate``
     - 8
     - 0
     - 8
     - 0.174 to 0.184
     - 
     - 
   * - ``g_direct[*].u_direct_bank``
     - ``u_sram_sum.u_write_gate``
     - 8
     - 0
     - 8
     - 0.186 to 0.195
     - 
     - 
   * - ``g_direct[*].u_direct_bank``
     - ``u_forward_gate``
     - 8
     - 1,080
     - 0
     - 0.181 to 0.191
     - 203
     - 65
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_forward_gate``
     - 2
     - 270
     - 0
     - 0.051 to 0.053
     - 14
     - 3
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_key_forward_gate``
     - 2
     - 138
     - 0
     - 0.051 to 0.053
     - 7
     - 2
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_acc_gate``
     - 2
     - 198
     - 0
     - 0.051 to 0.053
     - 10
     - 3
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_sram_key.u_read_gate``
     - 2
     - 0
     - 2
     - 0.045 to 0.047
     - 
     - 
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_sram_count.u_write_gate``
     - 2
     - 0
     - 2
     - 0.056 to 0.058
     - 
     - 
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_sram_count.u_read_gate``
     - 2
     - 0
     - 2
     - 0.045 to 0.047
     - 
     - 
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_sram_key.u_write_gate``
     - 2
     - 0
     - 2
     - 0.013 to 0.013
     - 
     - 
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_sram_sum.u_read_gate``
     - 2
     - 0
     - 2
     - 0.045 to 0.047
     - 
     - 
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_sram_sum.u_write_gate``
     - 2
     - 0
     - 2
     - 0.056 to 0.058
     - 
     - 
   * - ``g_overflow[*].u_overflow_bank``
     - ``g_pair[*].u_high_gate``
     - 64
     - 2,048
     - 0
     - 0.018 to 0.018
     - 37
     - 0
   * - ``g_overflow[*].u_overflow_bank``
     - ``g_pair[*].u_low_gate``
     - 64
     - 2,048
     - 0
     - 0.018 to 0.018
     - 37
     - 0
   * - ``g_overflow[*].u_overflow_bank``
     - ``g_stash[*].u_key_gate``
     - 8
     - 256
     - 0
     - 0.018 to 0.018
     - 5
     - 0
   * - ``g_overflow[*].u_overflow_bank``
     - ``g_stash[*].u_entry_gate``
     - 8
     - 1,024
     - 0
     - 0.018 to 0.018
     - 19
     - 0
   * - ``u_drain``
     - ``u_gate``
     - 1
     - 913
     - 0
     - 0.134 to 0.134
     - 122
     - 19
   * - ``u_sampler``
     - ``u_gate``
     - 1
     - 3,438
     - 0
     - 0.382 to 0.382
     - 1,312
     - 76
   * - ``u_xbar``
     - ``g_slot[*].u_gate``
     - 2
     - 1,032
     - 0
     - 0.196 to 0.196
     - 203
     - 76
   * - ``g_direct[*].u_direct_bank``
     - none (``clk``)
     - 
     - 928
     - 
     - 1
     - 928
     - 103
   * - ``g_overflow[*].u_overflow_bank``
     - none (``clk``)
     - 
     - 609
     - 
     - 1
     - 609
     - 9
   * - ``u_ingress``
     - none (``clk``)
     - 
     - 382
     - 
     - 1
     - 382
     - 147
   * - ``u_ctrl``
     - none (``clk``)
     - 
     - 288
     - 
     - 1
     - 288
     - 1
   * - ``u_xbar``
     - none (``clk``)
     - 
     - 171
     - 
     - 1
     - 171
     - 7
   * - ``u_admit``
     - none (``clk``)
     - 
     - 131
     - 
     - 1
     - 131
     - 8
   * - ``u_cdc``
     - none (``clk``)
     - 
     - 5
     - 
     - 1
     - 5
     - 0
   * - ``u_reset_sync_clk``
     - none (``clk``)
     - 
     - 2
     - 
     - 1
     - 2
     - 0
   * - ``u_csr``
     - none (``pclk``)
     - 
     - 90
     - 
     - 1
     - 90
     - 1
   * - ``u_cdc``
     - none (``pclk``)
     - 
     - 9
     - 
     - 1
     - 9
     - 1
   * - ``u_reset_sync_pclk``
     - none (``pclk``)
     - 
     - 2
     - 
     - 1
     - 2
     - 0
   * - total on ``clk``
     - 
     - 206
     - 14,961
     - 44
     - 
     - 4,485
     - 520

Cells added by the flow
-----------------------

Synthesis gave 95,268 cells (95,246 standard cells and 22 register files); the final netlist holds 104,867 (104,845 standard cells). The flow removed 5,705 synthesis cells (5,703 buffers and inverters, at the start of global placement) and added 15,304. The layout's count of 110,547 standard cells includes 5,702 tap and edge cells, which draw no power. Causes come from the names that the flow's steps give their cells (the ECO's cells are those that the base flow's final netlist does not hold, 173 load-pin hold buffers among them):

.. list-table::
   :header-rows: 1

   * - Cause
     - Names
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - clock tree
     - ``clkbuf_*``, ``clkload*``, ``delaybuf_*``
     - 3,415
     - 6.046
     - 3.092
     - 0.131
     - 9.268
     - 39.9%
   * - scan-link hold
     - ``scan_hold_*``
     - 2,480
     - 0.016
     - 0.005
     - 0.003
     - 0.024
     - 0.1%
   * - load-pin hold
     - ``hold_load_*``
     - 308
     - 0.014
     - 0.005
     - 0.000
     - 0.019
     - 0.1%
   * - resizer hold
     - ``hold*``
     - 2,052
     - 0.373
     - 0.216
     - 0.002
     - 0.591
     - 2.5%
   * - port buffers
     - ``input*``, ``output*``
     - 635
     - 0.112
     - 0.127
     - 0.003
     - 0.242
     - 1.0%
   * - slew and wire
     - ``place*``, ``wire*``, ``load_slew*``
     - 4,661
     - 0.203
     - 0.993
     - 0.019
     - 1.215
     - 5.2%
   * - setup repair
     - ``rebuffer*``, ``split*``, ``clone*``
     - 112
     - 0.003
     - 0.004
     - 0.001
     - 0.008
     - 0.0%
   * - scan ports
     - ``scan_in_buffer_*``, ``scan_out_buffer_*``
     - 34
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - 0.0%
   * - tie cells
     - the name of the load
     - 1,427
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - ECO
     - ``eco_*``, and the ECO's ``hold_load_*``
     - 180
     - 0.004
     - 0.005
     - 0.000
     - 0.008
     - 0.0%
   * - total
     - 
     - 15,304
     - 6.771
     - 4.447
     - 0.159
     - 11.377
     - 49.0%

.. list-table::
   :header-rows: 1

   * - Cause
     - Added by
   * - clock tree
     - ``clock_tree_synthesis``: buffers, dummy loads and latency delay buffers
   * - scan-link hold
     - ``flow/scan_hold.tcl`` in the clock step
   * - load-pin hold
     - ``flow/hold_load.tcl`` before the repair at global route
   * - resizer hold
     - ``repair_timing`` hold repair, after the clock tree and at global route
   * - port buffers
     - the flow's port buffering at global placement
   * - slew and wire
     - ``repair_design``, most of them at global placement
   * - setup repair
     - ``repair_timing`` setup repair
   * - scan ports
     - ``flow/scan_stitch.tcl``
   * - tie cells
     - one tie cell for each constant input
   * - ECO
     - ``flow/eco.tcl``: cells that the base flow's final netlist does not hold

Leakage
-------

At TT the standard cells leak 0.364 mW (1.6% of their power) and the register files 2.836 mW. SLVT cells, 10.6% of the standard cells, give 65.5% of the standard cells' leakage. The slow session (SS Liberty at 0.63 V and 100 C, the same parasitics and toggle rates) gives the standard cells 2.735 mW of leakage, 56.4% of it SLVT, and 21.989 mW in all (13.382 internal, 5.872 switching). The register files have only a typical Liberty view, which the slow session reads too, so their 2.836 mW of leakage there is the typical figure, not an SS one.

What was not measured
---------------------

- Glitch power: the toggle rates come from a simulation without cell delays.
- The aggregation pass alone: the toggle rates are the whole bench run's.
- The register files' power at SS, for which there is no Liberty view.
- Wire power apart from the cells: a cell's switching power is that of the net it drives.
