Release 1.1: a clean checkout's make signoff
============================================

A clean clone of commit f8da689 with an empty build folder, ``make signoff`` at eight threads
from 20:30:05 (UTC, 2026-12-26), beside other runs until about 21:10. The commits after
f8da689 on main change documents and records only, so the stage inputs are f8da689's.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Reached
   * - Synthesis, floorplan (``1_2_yosys.log`` to ``2_4_floorplan_pdn.log``)
     - 20:33:40
   * - Global placement, resizing, detailed placement
     - 20:48:26
   * - Clock tree and its repair
     - 21:04:13
   * - Global route and its repair
     - 21:31:22, 61 min after the start
   * - Detailed route (``5_2_route.log``: 1 h 51 min, peak 36.9 GB, no violation left)
     - 23:28:28
   * - Final report of the base layout
     - 23:36:33
   * - ECO clock and repair steps
     - 23:41:37, 3 h 11 min after the start
   * - ECO route
     - stopped with the machine at its first iteration; started again from the content stamps
       at 00:13:23 (2026-12-27), every earlier stage kept; 2 h 2 min of detailed route (peak
       36.7 GB, no violation left), ended 02:22:49
   * - ECO threshold-voltage and power steps, final report, GDS
     - 02:36:45
   * - Scan shift, project reports, latency, reset simulation, ``signoff run --record``
     - 03:07:55 (sign-off 31 min)

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 20
   * - Worst setup after the tree's repair (flow's, SS)
     - +10.1 ps
     - -0.3 ps
   * - Worst hold after the tree's repair (flow's, FF)
     - -26.2 ps
     - -3.5 ps
   * - Scan-link hold buffers
     - 2,480
     - 2,335
   * - Hold buffers at load pins before global route's repair
     - 308
     - 295
   * - Worst setup / TNS after global route (``5_global_route.rpt``)
     - -0.44 / -0.44 ps
     - -7.59 / -21.27 ps
   * - Cells swapped to SLVT by global route's repair
     - 510
     - 762
   * - Global-route overflow
     - 0
     - 0

The repair ended at ``u_admit.lane_above[0]``, the admission input path from ``tuple_key[4]``
that is also release 1.0's worst path. Read with placement parasitics, the reference register
of the port budgets (``g_overflow[0].u_overflow_bank.g_stash[3].key[23]``, on a gated branch)
takes its clock at 452.3 ps and the capture register at 410.6 ps, 41.7 ps earlier, against 35 ps
in run 16. With 39 more gates almost every flip-flop is on a gated branch, so the mean arrival
is the gated branches', while the admission registers stay on the free branch, which the tree
builder balances against the clock gates' pins. The ECO's threshold-voltage step took such paths
from -32 to +5 ps in run 11; if it does not close this one, the input-capture registers go to
the late side of their port window.

The detailed route started at 21:32:56. Its first two iterations left 37,560 and 6,620
violations (run 16: 39,479 and 6,372), and it ended with none after 1 h 51 min (821,141 um of
wire, no antenna violation).

Base layout and ECO
-------------------

The final report of the base layout (``6_finish.rpt``, OpenROAD's extraction) gives one setup
miss and one slew miss:

.. code-block:: text

   tns max -1.63
   worst slack max -1.63
   g_overflow[1].u_overflow_bank.u_sram_key.u_read_gate.u_icg/GCLK  320.00  321.76   -1.76 (VIOLATED)

The ECO's clock step buffered 27 register clock pins over 55 ps of slew at SS (worst setup then
+1.71 ps), and its repair step added 113 hold buffers and split four nets near the slew limit,
leaving +1.00 ps setup and +7.88 ps hold on the base parasitics. The repair cannot mend the slew
miss, since the pin drives a clock net. Every one of the 44 register-file clock gates (ICGx1,
LVT, 25 fF of macro clock pin) reads 313 to 322 ps at SS on this layout, so release 1.0's slew
margin of 1.8 ps was this structure's. Read on the same database, the SLVT twin of the gate
(same layout) drives the pin at 277.1 ps (ICGx2: 165.2 ps, a larger cell), and swapping all 44
left setup at +1.00 ps, took hold to +8.98 ps and left no pin over its slew limit. The ECO's
threshold-voltage step now makes that swap first (commit 37801c9), before its setup and hold
steps. The run's checkout was moved to that commit before its ECO route ended, so the ECO route
and every stage before it keep their inputs, and the threshold-voltage step takes the new
script.

The ECO's full route
--------------------

The ECO's route drew every net again from the guides, and its own timing on the new
parasitics (``5_eco_route.log``) was far from the repair's estimate:

.. code-block:: text

   ECO after repair
   worst slack max -40.47
   worst slack min -5.66
   tns max -979.7
   _112537_/A2                           320.00  403.85  -83.85 (VIOLATED)

Every slew miss is a load of ``net13812``, an SLVT BUFx24 that drives 80 gates of overflow bank
1's pair-index select over 28.9 fF of wire. Its slowest load read 262.7 ps on the base layout and
403.8 ps after the route; no other net of eight loads or more moved by more than 15 ps. The
threshold-voltage step swapped the 44 register-file clock gates and 383 data cells and took setup
to -21.6 ps (TNS -126 ps); the power step then swapped 6,099 of 8,090 SLVT data cells to LVT
with every endpoint kept at its margin.

Sign-off
--------

``make signoff`` ended **SIGNOFF FAIL** at ``gbu``: 25 checks passed, and ir, slack, clocks and
electrical failed.

.. code-block:: text

   fail slew/func/FF: 49 pins over; worst _112537_/A2 0.4067 ns (at most 0.32)
   fail setup/func/SS: -0.021373 ns (at least 0), g_overflow[1].u_overflow_bank.odd_index[0]$_DFF_P_/QN
        to g_overflow[1].u_overflow_bank.g_pair[9].u_high_gate.u_icg/ENA; 11 of 32138 endpoints miss
   fail hold/func/FF: -0.005656 ns (at least 0), g_overflow[0].u_overflow_bank.odd_index[4]$_DFF_P_/QN
        to g_overflow[0].u_overflow_bank.g_pair[22].odd_low[19]$_DFF_P_/SI
   fail port_skew/func/SS/clk: 0.09102 ns (at most 0.05), u_ingress.c0_valid$_SDFF_PP0_/CLK at 0.4988,
        mean 0.4078; 2 of 628 port registers over
   fail slew/func/TT: 64.738 ps (at most 60), g_direct[3].u_direct_bank.forward_valid$_SDFF_PP0_/CLK
   fail drop/VSS: 3.9323 % (at most 2.5), 27.5 mV at g_direct[4].u_direct_bank.u_sram_sum.u_macro
   PASS  goals        5 of 5 items passed
   figures: power_mw=91.951 ... setup_slack_ns=-0.021373 hold_slack_ns=-0.005656

The power goal of release 1.1 passed: ``cell_power_mw`` 16.421 mW against the goal of 20.89 mW
and release 1.0's 23.214 mW, 29.3% less (``runs/20_power_breakdown.rst``):

.. list-table::
   :header-rows: 1

   * - Class (TT, workload)
     - Release 1.0, run 16 (mW)
     - Run 20 (mW)
   * - Flip-flops
     - 7.270
     - 4.809
   * - Clock gates
     - 0.184
     - 0.223
   * - Clock tree
     - 9.269
     - 5.668
   * - Hold buffers
     - 0.637
     - 0.581
   * - Repair and port buffers
     - 1.471
     - 1.246
   * - Combinational logic
     - 4.383
     - 3.894
   * - Standard cells
     - 23.214
     - 16.421

Causes and fixes, each on the ECO or the sign-off inputs, so that run 20's base layout stands
(run 21):

- Slew and setup. ``net13812``'s slew comes from its wire, and a full route redraws it. The
  repair step now also splits a net whose wire adds 180 ps or more to its driver's slew
  (``ECO_SPLIT_WIRE``), besides a net within 50 ps of the limit.
- Port-register skew. Four port registers and the two reset synchronizers' stages sat 51 to 71
  ps late on the base layout (``u_ingress.c0_valid`` +71.1 ps), each on an SLVT buffer of the
  free branch, which the clock step could not mend. Such a register now takes its clock up to
  two buffers earlier while it stays inside the window's early side. On this database one
  buffer took each to +9.2 or +13.6 ps. ``c0_valid`` then missed setup by 24.3 ps from
  ``tuple_valid`` through the ten hold buffers of its late clock, so the repair step takes hold
  buffers out of each path that misses setup while the endpoint keeps 10 ps of hold: two out
  gave +16.0 ps on that database. Taken out inside the global router's incremental session, a
  second buffer stopped it with GRT-0703, so they come out before the session and the merged
  nets take new names inside it.
- Clock slew at TT. ``g_direct[3].forward_valid`` was under 55 ps at SS on the base layout and
  reached 64.7 ps at TT after the route, on a free-branch leaf with a long wire. Not changed;
  it depends on the route.
- Hold. One scan link missed by 5.7 ps after the route, which the repair had left at more than
  10 ps. Not changed.
- IR drop. The grid is symmetric (equal via counts per net on every layer, and the flow's own
  analysis gave 9.02 mV on VDD and 8.97 mV on VSS), but sign-off read VDD at 1.23% and VSS at
  3.93%. The current of each VSS feed point, which stood 1.8 um north of a VSS M8 row, ran up
  its M9 strap to the next row 20 um away (4.4 mA along the strap in ``VSS.current.csv``). A psm
  run of the same layout with each VSS point on its strap's crossing with a VSS M8 row read 1.10%.
  The feed points are now generated on each net's own crossings, every other row
  (``flow/power_sources.tcl``), which is where a bump's via stack lands.

Not judged: the cause of the different reading of the two nets with points off the rows was
not found, and the VDD drop with the new points is sign-off's to give (run 21).
