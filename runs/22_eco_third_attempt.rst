Run 22: the ECO a third time on run 20's base layout
===================================================

A clone of main, with run 20's ``build/gbu`` copied in, ``make signoff`` at eight threads. The
base stages' content stamps came out equal to run 20's, so only the ECO, the project's checks and
sign-off run again; a clean checkout of the same commit rebuilds run 20's base layout first (the
flow repeats a layout at a fixed thread count). Commit f668a94 is the one that ran to the end.

Causes read before the run
--------------------------

Each fix below was read on run 20's databases (base layout, ECO repair database, ECO layout) in
OpenSTA sessions of their own, with the layout's own SPEF unless stated.

- **Clock slew at TT.** ``g_direct[3].u_direct_bank.forward_valid`` read 60.2 ps at SS on the base
  layout, over the clock step's 55 ps, yet was not buffered. The step read each pin's slew in
  turn while it buffered others, and a net that a buffer touches loses its extracted parasitics
  in that session, so the remaining pins of ``clknet_4_13_0_clk_regs`` read without their wire.
  After the full route the pin read 70.1 ps at SS and 64.7 ps at TT. The step now reads every
  pin before any change. Its limit is now 50 ps, since a full route moved that pin by 10 ps at
  SS and TT reads about 0.92 of SS. With that, 36 flip-flops are over on the base layout (51.9
  to 104.5 ps), against 24 buffered in run 21.
- **Port-register window.** Run 21's clock step took ``u_ingress.c0_valid``,
  ``g_direct[7].busy`` and ``g_overflow[1].probe_valid`` from their leaf to the leaf buffer's
  input net, ``clknet_2_2_0_clk_regs``. With placement parasitics for every net (the clock
  step's own timing counts no wire for a moved pin) their clock slew at SS came to 154.8, 140.3
  and 100.9 ps on the clock database of run 21, far over the limit after any route. A late port
  register on an SLVT leaf now takes its clock from a net of its own branch within 25 um,
  directly or through one or two BUFx4 of its own, at the latest arrival that lands 15 ps
  inside the window.
- **Setup from the split.** Run 21's wire rule split ``_048132_``, the INVx13 of overflow bank
  0's pair-index select, onto a BUFx4. A clone of the inverter, tried first in this run (the
  attempt was stopped at its route), doubled the load on the NOR2x1 in front of it: with run 20's
  base SPEF on that repair database, the path from ``odd_index[1]`` read -20.4 ps, against +1.0
  ps with the net left whole. The wire rule now splits only nets that a buffer drives.
- **ECO power step.** An endpoint already under its guard may now lose 0.5 ps while it stays
  positive (run 21 stopped with 17 failing endpoints 0.06 ps under their figure).
- **Hold after the route.** Run 20's one hold miss, the scan link from
  ``g_overflow[0].u_overflow_bank.odd_index[4]`` to ``g_pair[22].odd_low[19]/SI``, had +11.5 ps
  on the base layout and -5.7 ps after the ECO's route. Its capture clock moved by 0.2 ps; its
  launch clock came 17.2 ps earlier, from ``clkbuf_1_1_0_clk_regs`` (37.0 to 25.5 ps) and
  ``clkbuf_2_3_0_clk_regs`` (31.0 to 24.9 ps) on the free branch, whose nets the route drew again.
  The repair step's timing of such nets rests on the base layout's wires. Not changed: raising
  the hold margin to 20 ps would buffer 9,469 scan links.

Four starts of the run ended before its route step had run far, each followed by a fix: the
first stopped itself with FLW-0813 (the new pin lookup escaped brackets that some database names
already carry escaped); the second was stopped after its clock step for the clock slew of the
moved registers above; the third, whose tap search took the first tap inside the window, moved
those registers to -33 to -40 ps, about 100 ps earlier than their leaf, and was stopped for the
hold and setup that this costs on their paths, so the search now takes the latest tap; the fourth
was stopped twelve minutes into its route for the clone's load above.

Clock and repair steps
----------------------

.. code-block:: text

   ECO clock: g_direct[7].u_direct_bank.busy$_SDFF_PP0_/CLK late +66.0 ps, SLVT driver, clock from clknet_4_2_0_clk_regs through 0 buffers: +9.1 ps
   ECO clock: g_overflow[1].u_overflow_bank.probe_valid$_SDFF_PP0_/CLK late +60.1 ps, SLVT driver, clock from clknet_1_1_0_clk_regs through 2 buffers: +14.3 ps
   ECO clock: u_ingress.c0_valid$_SDFF_PP0_/CLK late +71.1 ps, SLVT driver, clock from clknet_2_1_0_clk_regs through 2 buffers: +23.1 ps
   ECO clock: u_reset_sync_clk.u_first_stage/CLK late +50.7 ps, SLVT driver, clock from clknet_2_3_0_clk_regs through 0 buffers: +13.6 ps
   ECO clock slew: 34 registers over 50 ps buffered
   ECO unbuffer: u_ingress.c0_valid$_SDFF_PP0_/D setup -14.3 ps, estimated +29.7 ps with 2 hold buffers out, hold +50.0 ps
   ECO split: 5 nets within 50 ps of the slew limit or with 180 ps from their wire split
   Hold at the load pin: 116 buffers
   worst slack max 1.00
   worst slack min 7.88

(The reset synchronizers of both domains' ``clk`` side moved the same way as
``u_reset_sync_clk.u_first_stage``.) The split nets are run 21's less ``_048132_``; ``net13812``
went to a BUFx24 as in run 21. The two steps opened 3,445 nets, so the route step routed all
105,622 again.

Route, threshold-voltage and power steps
----------------------------------------

The detailed route ran 2 h 13 min (peak 36.2 GB) and ended with no violation and 821,410 um of
wire. Its own timing on the new parasitics:

.. code-block:: text

   ECO after repair
   worst slack max -7.63
   worst slack min -2.07
   tns max -18.4
   g_overflow[1].u_overflow_bank.u_sram_key.u_read_gate.u_icg/GCLK  320.00  321.69   -1.69 (VIOLATED)

against -40.5 ps, -5.7 ps and 49 slew misses after run 20's route and -74.6 ps after run 21's.
The threshold-voltage step stopped once on an error in its new clock-slew swap (a bracket left
out of the macro test, mended in commit 5b62482), and its first pass after the fix found the
hold miss unmended, because it walked the path's start pin rather than the launch register's
clock pin (mended in c0b49fe). The run recorded here then gave:

.. code-block:: text

   ECO VT: 44 clock gates within 25 ps of the slew limit swapped to SLVT
   ECO VT: 0 clock drivers swapped to SLVT for the slew at their registers
   ECO VT hold: g_overflow[0].u_overflow_bank.g_pair[22].odd_low[19]$_DFF_P_/SI, clkbuf_2_3_0_clk_regs now BUFx8_ASAP7_75t_L, hold 0.93 ps
   ECO VT: 41 cells swapped to SLVT, 0 swaps undone for hold
   worst slack max 0.28
   worst slack min 0.76
   ECO POWER: 5826 of 7750 SLVT data cells swapped to LVT, 1841 swaps undone
   ECO POWER after: worst setup 0.34 ps at the slow corner (33 endpoints under 15 ps), worst hold 0.76 ps at the fast corner (38 under 10 ps)

Fourteen flip-flops read 50.2 to 61.4 ps of clock slew at SS after the route, all on SLVT
drivers, so the new post-route swap had nothing to take; the worst, ``g_direct[7].busy`` on its
new tap, is sign-off's worst at TT (56.1 ps).

Sign-off
--------

``make signoff`` ended **SIGNOFF PASS** at ``gbu``: 29 checks passed; not applicable: frozen,
antenna, levels, faults and record. Scan shift, the project's reports, the pin-order check, the
latency bench and the reset simulation passed in the same run.

.. code-block:: text

   output_setup/func/SS 0.000459 ns (at least 0), u_admit.lane_outlier_next[0]$_SDFF_PP0_/QN to tuple_ready
   setup/func/SS 0.004241 ns (at least 0), g_direct[3].u_direct_bank.busy$_SDFF_PP0_/QN to g_direct[3].u_direct_bank.u_sram_count.u_macro/wdata_in[3]
   hold/func/FF 0.000763 ns (at least 0), g_direct[0].u_direct_bank.forward_minmax[20]$_DFF_P_/QN to g_direct[0].u_direct_bank.forward_valid$_SDFF_PP0_/SI
   hold/func/TT 0.012017 ns (at least 0), g_overflow[0].u_overflow_bank.odd_index[4]$_DFF_P_/QN to g_overflow[0].u_overflow_bank.g_pair[22].odd_low[19]$_DFF_P_/SI
   port_skew/func/SS/clk 0.031485 ns (at most 0.05), u_drain.read_source[6]$_DFF_P_/CLK at 0.4393, mean 0.4079; 0 of 628 port registers over
   slew/func/TT 56.056 ps (at most 60), g_direct[7].u_direct_bank.busy$_SDFF_PP0_/CLK; 0 of 15075 pins over
   slew/func/SS 0 pins over; worst _169227_/C 0.2887 ns (at most 0.32)
   drop/VDD 1.2593 % (at most 2.5), 8.81 mV at g_direct[0].u_direct_bank.u_sram_sum.u_macro (6.34, 168.144)
   drop/VSS 1.0959 % (at most 2.5), 7.67 mV at g_direct[0].u_direct_bank.u_sram_sum.u_macro (6.34, 167.76)
   figures: power_mw=91.993 setup_slack_ns=0.000459 hold_slack_ns=0.000763 cell_power_mw=16.463

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 16)
     - Run 20
     - Run 22
   * - Setup at SS
     - +8.1 ps
     - -21.4 ps
     - +0.46 ps (``tuple_ready``)
   * - Hold at FF
     - +5.9 ps
     - -5.7 ps
     - +0.76 ps (a scan link)
   * - Port-register skew, limit 50 ps
     - 44.3 ps
     - 91.0 ps
     - 31.5 ps
   * - Clock slew at TT, limit 60 ps
     - 43.5 ps
     - 64.7 ps
     - 56.1 ps
   * - Slew, limit 320 ps
     - 318.2 ps
     - 406.7 ps
     - 288.7 ps
   * - Static IR drop, limit 2.5%
     - 1.37% VDD, 1.09% VSS
     - 1.23% VDD, 3.93% VSS
     - 1.26% VDD, 1.10% VSS
   * - Standard-cell power (TT, workload)
     - 23.21 mW
     - 16.42 mW
     - 16.46 mW
   * - SLVT share of cells
     - 10.8%
     - not read
     - 3.6%

The power goal holds (16.46 mW against 20.89 mW, 29.1% under release 1.0). The feed points on
the crossings took the VSS drop from 3.93% to 1.10%. The margins are far thinner than release
1.0's: setup and hold are each under 1 ps. The setup path to ``tuple_ready`` stood at +0.28 ps
after the threshold-voltage step, whose rounds end when no path within 10 ps has a cell left
without its SLVT twin, and the power step kept it (+0.34 ps after that step, +0.46 ps in
sign-off). Hold at FF is the route's: two scan links sit under 1 ps (0.76 ps into
``g_direct[0].forward_valid``, whose clock the clock step buffered, and 0.93 ps into
``g_pair[22].odd_low[19]`` after the launch-clock swap).

What this run is not
--------------------

Its base stages are run 20's, from a clean checkout of f8da689, whose stage inputs equal this
commit's (content stamps). No run has built this commit from an empty folder; by the record of
runs 15 and 16 such a run repeats this layout, but that is not shown here. Without the stops, the
ECO, the checks and sign-off took about 3 h 30 min (clock and repair steps 5 min, route step 2 h
23 min, threshold-voltage and power steps 8 min, final report and GDS 10 min, checks and sign-off
44 min), so a clean checkout's ``make signoff`` would take about 6 h 36 min after run 20's base
flow of 3 h 6 min, over the aim of 6 h.

The release check
-----------------

``signoff run signoff/gbu.toml --release -j 8`` in the same folder, with the checkout at commit
187f7c2 (run 22's ``runs/signoff.csv`` committed; no stage input changed), from 12:00 to 12:36:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbu: 30 passed; not applicable: frozen, antenna, levels, faults

It passed on this layout. This is not release 1.1: that needs the release commit built from an
empty folder. ``make power-table`` then wrote ``runs/22_power_breakdown.rst`` from this
sign-off (16.46 mW of standard cells by unit and class). The hand-off views were started and
stopped unfinished, so their read-back and the timing and IR reports were not made on this
layout.
