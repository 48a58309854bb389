Release 1.1: a clean checkout's make signoff (in progress)
==========================================================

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
       at 00:13:23 (2026-12-27), every earlier stage kept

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

Not yet run: the ECO route, the threshold-voltage and power steps, the project's checks and
sign-off.
