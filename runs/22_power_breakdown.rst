Power breakdown of run 22 on the workload
=========================================

The figures below come from run 22's sign-off: its power check's figures, its table of the power of every cell at the typical corner (TT) on the workload's toggle rates, those toggle rates, and the final netlist. This file is written by ``scripts/power_table.py`` (``make power-table``), which fails on a missing input, a line it cannot read or a figure that is not there. Two openroad sessions of ``flow/report_power.tcl`` on the same layout and toggle rates add the flip-flops' clock-pin power at TT and the power of every cell at the slow corner (SS).

The toggle rates are those of the whole workload run, 11,223 cycles of ``clk`` (11,223 ns): reset, the register files' init sweep, the sampling pass, the aggregation pass (16,000 tuples in 4,453 cycles), flush and drain. They cannot be split by pass, so every rate and power below is the whole run's average, not the aggregation pass's. Glitches are left out, since the toggle rates come from a simulation without cell delays.

Sign-off's figures
------------------

The power check's figures, as ``report.json`` names them (``91.99 mW on the run test=workload, mode func, corner TT``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``power_mw``
     - 91.993 mW
   * - ``internal_power_mw``
     - 27.755 mW
   * - ``switching_power_mw``
     - 6.151 mW
   * - ``leakage_power_mw``
     - 3.087 mW
   * - ``clock_power_mw``
     - 5.931 mW
   * - ``sequential_power_mw``
     - 4.808 mW
   * - ``combinational_power_mw``
     - 5.724 mW
   * - ``macro_power_mw``
     - 75.531 mW
   * - ``pad_power_mw``
     - 0.000 mW
   * - ``workload_ns``
     - 11,223.473 ns
   * - ``workload_energy_nj``
     - 1,032.483 nJ

Internal, switching and leakage power sum to 36.993 mW, the power of every cell in the table, the 22 register files' Liberty power (20.531 mW) among them. The total adds the register files' specification power on top (55.000 mW, 2.50 mW each), and ``macro_power_mw`` is the two together. The standard cells draw 16.463 mW, which is also the sum of the clock, sequential and combinational figures (16.463 mW). Every share below is a share of these 16.463 mW, so a 10% cut of the standard-cell power is 1.65 mW. The register files' Liberty power splits into 17.550 mW internal, 0.145 mW switching and 2.836 mW leakage.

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
     - 15,075
     - 4.297
     - 0.464
     - 0.047
     - 4.808
     - 29.2%
   * - clock gates
     - 245
     - 0.131
     - 0.090
     - 0.002
     - 0.223
     - 1.4%
   * - clock tree
     - 2,208
     - 3.590
     - 2.026
     - 0.091
     - 5.708
     - 34.7%
   * - hold buffers
     - 4,610
     - 0.377
     - 0.200
     - 0.005
     - 0.582
     - 3.5%
   * - repair and port buffers
     - 5,251
     - 0.272
     - 0.961
     - 0.014
     - 1.246
     - 7.6%
   * - combinational logic
     - 74,937
     - 1.538
     - 2.264
     - 0.093
     - 3.895
     - 23.7%
   * - tie cells
     - 1,427
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - taps and fill
     - 145,459
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 249,212
     - 10.205
     - 6.006
     - 0.252
     - 16.463
     - 100.0%

The register files are left out above (22 cells, 20.531 mW of Liberty power). The clock tree and the gates (5.931 mW) are what sign-off counts as clock power (5.931 mW), the flip-flops (4.808 mW) its sequential power (4.808 mW), and the other standard cells (5.724 mW) its combinational power (5.724 mW).

By unit
-------

A cell whose name carries a unit's instance belongs to that unit (16,747 cells). A synthesis cell whose output net in the synthesis netlist carries a unit's name belongs to that unit (2,937 cells). Every other cell is given to the unit that it drives through cells of no unit (84,069 cells), or to the row of several units where it drives more than one. The lanes and the combine stage hold no registers, so their logic shows under the unit whose names its nets carry, or that it drives. The clock tree's upper levels are in the row of several units.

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
     - 2,661
     - 0.243
     - 0.179
     - 0.005
     - 0.427
     - 2.6%
     - combinational logic 39.2%
   * - g_direct[1].u_direct_bank
     - 2,635
     - 0.244
     - 0.172
     - 0.005
     - 0.421
     - 2.6%
     - combinational logic 40.7%
   * - g_direct[2].u_direct_bank
     - 2,656
     - 0.257
     - 0.189
     - 0.005
     - 0.452
     - 2.7%
     - combinational logic 39.2%
   * - g_direct[3].u_direct_bank
     - 2,723
     - 0.250
     - 0.201
     - 0.006
     - 0.457
     - 2.8%
     - combinational logic 38.7%
   * - g_direct[4].u_direct_bank
     - 2,769
     - 0.226
     - 0.198
     - 0.005
     - 0.430
     - 2.6%
     - combinational logic 38.1%
   * - g_direct[5].u_direct_bank
     - 2,686
     - 0.228
     - 0.194
     - 0.005
     - 0.427
     - 2.6%
     - combinational logic 43.0%
   * - g_direct[6].u_direct_bank
     - 2,705
     - 0.252
     - 0.204
     - 0.005
     - 0.461
     - 2.8%
     - combinational logic 39.2%
   * - g_direct[7].u_direct_bank
     - 2,784
     - 0.258
     - 0.230
     - 0.005
     - 0.494
     - 3.0%
     - combinational logic 36.4%
   * - g_lane[0].u_lane
     - 7
     - 0.001
     - 0.004
     - 0.000
     - 0.005
     - 0.0%
     - combinational logic 100.0%
   * - g_lane[1].u_lane
     - 7
     - 0.001
     - 0.004
     - 0.000
     - 0.005
     - 0.0%
     - combinational logic 100.0%
   * - g_lane[2].u_lane
     - 7
     - 0.001
     - 0.002
     - 0.000
     - 0.003
     - 0.0%
     - combinational logic 100.0%
   * - g_lane[3].u_lane
     - 7
     - 0.001
     - 0.002
     - 0.000
     - 0.003
     - 0.0%
     - combinational logic 100.0%
   * - g_overflow[0].u_overflow_bank
     - 10,284
     - 0.610
     - 0.295
     - 0.052
     - 0.957
     - 5.8%
     - clock tree 63.6%
   * - g_overflow[1].u_overflow_bank
     - 10,278
     - 0.709
     - 0.311
     - 0.053
     - 1.073
     - 6.5%
     - clock tree 67.5%
   * - u_admit
     - 1,039
     - 0.239
     - 0.081
     - 0.004
     - 0.324
     - 2.0%
     - flip-flops 40.6%
   * - u_cdc
     - 46
     - 0.007
     - 0.000
     - 0.000
     - 0.008
     - 0.0%
     - flip-flops 98.4%
   * - u_csr
     - 428
     - 0.015
     - 0.004
     - 0.001
     - 0.020
     - 0.1%
     - flip-flops 57.9%
   * - u_ctrl
     - 1,841
     - 0.161
     - 0.034
     - 0.006
     - 0.201
     - 1.2%
     - clock tree 66.1%
   * - u_drain
     - 6,809
     - 0.315
     - 0.186
     - 0.011
     - 0.512
     - 3.1%
     - flip-flops 40.3%
   * - u_ingress
     - 2,254
     - 1.115
     - 0.509
     - 0.004
     - 1.628
     - 9.9%
     - flip-flops 43.8%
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
     - 29,298
     - 2.759
     - 0.911
     - 0.048
     - 3.718
     - 22.6%
     - flip-flops 49.2%
   * - u_xbar
     - 11,440
     - 1.547
     - 1.285
     - 0.018
     - 2.850
     - 17.3%
     - combinational logic 53.6%
   * - (several units)
     - 7,996
     - 0.755
     - 0.794
     - 0.015
     - 1.564
     - 9.5%
     - clock tree 61.5%
   * - (top-level ports)
     - 381
     - 0.004
     - 0.017
     - 0.000
     - 0.021
     - 0.1%
     - repair and port buffers 79.4%
   * - total
     - 103,753
     - 10.205
     - 6.006
     - 0.252
     - 16.463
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
     - 100,078
     - 7.758
     - 4.665
     - 0.135
     - 12.558
     - 76.3%
     - 1.294
     - 61.7%
   * - SLVT
     - 3,675
     - 2.447
     - 1.341
     - 0.117
     - 3.905
     - 23.7%
     - 0.803
     - 38.3%
   * - total
     - 103,753
     - 10.205
     - 6.006
     - 0.252
     - 16.463
     - 100.0%
     - 2.097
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
     - 1,931
     - 1.815
     - 1.196
     - 0.085
     - 3.095
     - 18.8%
   * - clk: buffers, free or above the gates
     - 140
     - 0.710
     - 0.578
     - 0.002
     - 1.289
     - 7.8%
   * - clk: delay buffers, free or above the gates
     - 128
     - 1.061
     - 0.249
     - 0.005
     - 1.314
     - 8.0%
   * - clk: clock gates
     - 245
     - 0.131
     - 0.090
     - 0.002
     - 0.223
     - 1.4%
   * - pclk: buffers, free or above the gates
     - 9
     - 0.005
     - 0.004
     - 0.000
     - 0.009
     - 0.1%
   * - clk: flip-flop clock pins (internal)
     - 14,974
     - 3.317
     - 
     - 
     - 3.317
     - 20.1%
   * - pclk: flip-flop clock pins (internal)
     - 101
     - 0.012
     - 
     - 
     - 0.012
     - 0.1%
   * - total
     - 2,453 cells
     - 7.050
     - 2.117
     - 0.093
     - 9.260
     - 56.3%

The clock pins are separated in the typical session: with every other pin of each flip-flop held still at its duty, what is left of its internal power is its clock pin's. They draw 3.329 mW of the flip-flops' 4.297 mW of internal power (77.5%). With every pin toggling, the session gives the flip-flops 4.808 mW, against 4.808 mW in sign-off's table.

The 10 delay buffers ``delaybuf_118_clk`` to ``delaybuf_127_clk`` run in one chain from the root buffer at the port ``clk`` to the free branch ``clk_regs``, which clocks 154 flip-flops and no clock gate. Together they draw 0.097 mW (0.084 internal, 0.012 switching, 0.000 leakage), 0.6% of the standard-cell power. The other 118 delay buffers sit in the tree above the clock gates, with no register clock pin below them outside a gate, and draw 1.217 mW.

The free branch below the chain is 62 buffers and inverters and 0 dummy loads, which draw 0.442 mW, and its flip-flops' clock pins draw 0.210 mW more: 0.652 mW, 4.0% of the standard-cell power, for 1.0% of the flip-flops.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Cell
     - Internal (uW)
     - Switching (uW)
     - Leakage (uW)
     - Total (uW)
   * - ``delaybuf_118_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.66
     - 1.14
     - 0.04
     - 9.84
   * - ``delaybuf_119_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.40
     - 1.13
     - 0.04
     - 9.56
   * - ``delaybuf_120_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.35
     - 1.34
     - 0.04
     - 9.73
   * - ``delaybuf_121_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.38
     - 1.22
     - 0.04
     - 9.64
   * - ``delaybuf_122_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.39
     - 1.17
     - 0.04
     - 9.60
   * - ``delaybuf_123_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.37
     - 1.26
     - 0.04
     - 9.66
   * - ``delaybuf_124_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.38
     - 1.20
     - 0.04
     - 9.62
   * - ``delaybuf_125_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.39
     - 1.18
     - 0.04
     - 9.60
   * - ``delaybuf_126_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.35
     - 1.32
     - 0.04
     - 9.71
   * - ``delaybuf_127_clk``
     - BUFx12_ASAP7_75t_SL
     - 8.34
     - 1.39
     - 0.04
     - 9.76

Clock gating
------------

The netlist has 15,075 flip-flops (15,067 scan flip-flops and 8 reset synchronizer flip-flops): 14,974 on ``clk`` and 101 on ``pclk``. Traced from each gate's output through the tree, 14,820 flip-flops sit behind one of the 245 clock gates: 99.0% of those on ``clk`` and 98.4% of the scan flip-flops. So do 44 of the 44 register-file clock pins. No gate sits behind another.

A gate's opening rate is the toggle rate of its output over that of its clock input. Weighted by flip-flops, the flip-flops on ``clk`` are clocked in 18.1% of the cycles (from each flip-flop's own clock pin: 18.1%), as many as 2,715 flip-flops clocked in every cycle. The gated ones alone are clocked in 17.3% of the cycles, and the 154 on free branches in every cycle.

In the table, flip-flops clocked is the number of flip-flops times the rate at which they are clocked, and flip-flops changing is the sum of the rates at which their outputs toggle, each toggle being a cycle in which a flip-flop took a new value. On ``clk`` that is 448 flip-flops a cycle against 2,715 clocked, so 16.5% of the clock edges that reach a flip-flop load a new value.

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
     - ``u_payload_gate``
     - 8
     - 848
     - 0
     - 0.181 to 0.191
     - 159
     - 69
   * - ``g_direct[*].u_direct_bank``
     - ``u_zero_gate``
     - 8
     - 56
     - 0
     - 0.041 to 0.041
     - 2
     - 0
   * - ``g_direct[*].u_direct_bank``
     - ``u_sram_count.u_read_gate``
     - 8
     - 0
     - 8
     - 0.174 to 0.184
     - 
     - 
   * - ``g_direct[*].u_direct_bank``
     - ``u_sram_count.u_write_gate``
     - 8
     - 0
     - 8
     - 0.186 to 0.195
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
     - ``u_acc_gate``
     - 2
     - 224
     - 0
     - 0.051 to 0.053
     - 12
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
     - ``u_key_forward_gate``
     - 2
     - 138
     - 0
     - 0.051 to 0.053
     - 7
     - 2
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_table_gate``
     - 2
     - 264
     - 0
     - 0.063 to 0.065
     - 17
     - 0
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_zero_gate``
     - 2
     - 30
     - 0
     - 0.041 to 0.041
     - 1
     - 0
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_forward_gate``
     - 2
     - 270
     - 0
     - 0.051 to 0.053
     - 14
     - 3
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_sram_count.u_read_gate``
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
     - ``u_sram_sum.u_write_gate``
     - 2
     - 0
     - 2
     - 0.056 to 0.058
     - 
     - 
   * - ``g_overflow[*].u_overflow_bank``
     - ``u_probe_gate``
     - 2
     - 262
     - 0
     - 0.063 to 0.065
     - 17
     - 4
   * - ``g_overflow[*].u_overflow_bank``
     - ``g_pair[*].u_low_gate``
     - 64
     - 2,048
     - 0
     - 0.018 to 0.018
     - 37
     - 0
   * - ``g_overflow[*].u_overflow_bank``
     - ``g_pair[*].u_high_gate``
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
   * - ``u_admit``
     - ``u_base_gate``
     - 1
     - 55
     - 0
     - 0.018 to 0.018
     - 1
     - 0
   * - ``u_ctrl``
     - ``u_column_gate``
     - 1
     - 138
     - 0
     - 0.035 to 0.035
     - 5
     - 0
   * - ``u_ctrl``
     - ``u_event_gate``
     - 1
     - 64
     - 0
     - 0.131 to 0.131
     - 8
     - 0
   * - ``u_ctrl``
     - ``u_response_gate``
     - 1
     - 33
     - 0
     - 0.035 to 0.035
     - 1
     - 0
   * - ``u_ctrl``
     - ``u_sweep_gate``
     - 1
     - 8
     - 0
     - 0.030 to 0.030
     - 0
     - 0
   * - ``u_ctrl``
     - ``u_tuple_gate``
     - 1
     - 32
     - 0
     - 0.388 to 0.388
     - 12
     - 1
   * - ``u_drain``
     - ``u_gate``
     - 1
     - 913
     - 0
     - 0.134 to 0.134
     - 122
     - 19
   * - ``u_ingress``
     - ``u_capture_gate``
     - 1
     - 389
     - 0
     - 0.772 to 0.772
     - 300
     - 108
   * - ``u_sampler``
     - ``u_gate``
     - 1
     - 3,438
     - 0
     - 0.382 to 0.382
     - 1,312
     - 76
   * - ``u_xbar``
     - ``g_bank[*].u_gate``
     - 10
     - 170
     - 0
     - 0.376 to 0.390
     - 66
     - 7
   * - ``u_xbar``
     - ``g_slot[*].u_gate``
     - 2
     - 1,032
     - 0
     - 0.196 to 0.196
     - 203
     - 76
   * - ``u_admit``
     - none (``clk``)
     - 
     - 80
     - 
     - 1
     - 80
     - 10
   * - ``g_overflow[*].u_overflow_bank``
     - none (``clk``)
     - 
     - 27
     - 
     - 1
     - 27
     - 1
   * - ``g_direct[*].u_direct_bank``
     - none (``clk``)
     - 
     - 24
     - 
     - 1
     - 24
     - 3
   * - ``u_ctrl``
     - none (``clk``)
     - 
     - 14
     - 
     - 1
     - 14
     - 0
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
   * - ``u_xbar``
     - none (``clk``)
     - 
     - 1
     - 
     - 1
     - 1
     - 0
   * - ``u_ingress``
     - none (``clk``)
     - 
     - 1
     - 
     - 1
     - 1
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
     - 245
     - 14,974
     - 44
     - 
     - 2,715
     - 448

Cells added by the flow
-----------------------

Synthesis gave 95,997 cells (95,975 standard cells and 22 register files); the final netlist holds 103,775 (103,753 standard cells). The flow removed 5,718 synthesis cells (5,716 buffers and inverters, at the start of global placement) and added 13,496. The layout's count of 109,455 standard cells includes 5,702 tap and edge cells, which draw no power. Causes come from the names that the flow's steps give their cells (the ECO's cells are those that the base flow's final netlist does not hold, 116 load-pin hold buffers among them):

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
     - ``clkbuf_*``, ``clkload*``, ``delaybuf_*``, ``clkroot*``
     - 2,169
     - 3.454
     - 2.012
     - 0.091
     - 5.556
     - 33.8%
   * - scan-link hold
     - ``scan_hold_*``
     - 2,335
     - 0.019
     - 0.006
     - 0.003
     - 0.028
     - 0.2%
   * - load-pin hold
     - ``hold_load_*``
     - 295
     - 0.004
     - 0.001
     - 0.000
     - 0.006
     - 0.0%
   * - resizer hold
     - ``hold*``
     - 1,864
     - 0.352
     - 0.192
     - 0.002
     - 0.545
     - 3.3%
   * - port buffers
     - ``input*``, ``output*``
     - 636
     - 0.110
     - 0.110
     - 0.001
     - 0.221
     - 1.3%
   * - slew and wire
     - ``place*``, ``wire*``, ``load_slew*``
     - 4,492
     - 0.157
     - 0.843
     - 0.012
     - 1.012
     - 6.1%
   * - setup repair
     - ``rebuffer*``, ``split*``, ``clone*``
     - 85
     - 0.005
     - 0.006
     - 0.000
     - 0.011
     - 0.1%
   * - scan ports
     - ``scan_in_buffer_*``, ``scan_out_buffer_*``
     - 34
     - 0.001
     - 0.001
     - 0.000
     - 0.002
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
     - 159
     - 0.138
     - 0.016
     - 0.001
     - 0.155
     - 0.9%
   * - total
     - 
     - 13,496
     - 4.239
     - 3.187
     - 0.110
     - 7.536
     - 45.8%

.. list-table::
   :header-rows: 1

   * - Cause
     - Added by
   * - clock tree
     - ``clock_tree_synthesis``: buffers, dummy loads and latency delay buffers, and the root buffer of ``flow/post_cts.tcl``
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

At TT the standard cells leak 0.252 mW (1.5% of their power) and the register files 2.836 mW. SLVT cells, 3.5% of the standard cells, give 46.3% of the standard cells' leakage. The slow session (SS Liberty at 0.63 V and 100 C, the same parasitics and toggle rates) gives the standard cells 2.097 mW of leakage, 38.3% of it SLVT, and 15.492 mW in all (8.708 internal, 4.687 switching). The register files have only a typical Liberty view, which the slow session reads too, so their 2.836 mW of leakage there is the typical figure, not an SS one.

What was not measured
---------------------

- Glitch power: the toggle rates come from a simulation without cell delays.
- The aggregation pass alone: the toggle rates are the whole bench run's.
- The register files' power at SS, for which there is no Liberty view.
- Wire power apart from the cells: a cell's switching power is that of the net it drives.
