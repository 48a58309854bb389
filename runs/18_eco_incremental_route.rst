ECO route of the changed nets only (trial, not finished, not in the flow)
========================================================================

The ECO's route step as ``runs/18_eco_route_trial.patch`` changes it (commit a6f898b of a trial
clone, against commit 830cffa; the flow on main still routes every net again when the repair
changed any), tried by hand on run 16's repair database
(``5_eco_repair.odb`` with its SDC and net counts, and the base layout ``6_final.odb``, copied
from run 16's build folder) at six threads, with ``make -o build/gbu/eco_repair.done
build/gbu/eco_route.done NUM_CORES=6 ECO_ROUTE_ALL_ABOVE=20000``, so that make ran the route rule
and nothing before it. The base flow and the ECO's clock and repair steps did not run. The
machine was shared with other jobs, which held up to 28 GB and up to 16 threads at times; the
kernel ended five of the routes below for lack of memory, and no incremental route reached its
end. The flow therefore still routes every change in full (``ECO_ROUTE_ALL_ABOVE = 0``).

What the repair step had opened
-------------------------------

Run 16's repair step changed 181 cells (173 hold buffers at their endpoints' pins, six buffers
that split nets near the slew limit, the clock-slew buffer and one driver sized from NOR2x1 to
NOR2x2) and destroyed the wires of the nets on them and on every cell in the same or an adjacent
row within 1 um::

   ECO cells changed: 181, nets on them and their neighbours: 3880
   ECO nets changed by the clock and repair steps: 3882

Run 16's route step then routed all 105,343 nets from the guides: detailed route 1 h 48 min
50 s at eight threads, peak 35,831 MB, violations by iteration 39,365, 6,105, 4,975, 196, 13, 1,
1, 0.

Why the incremental routes were slow and stopped
------------------------------------------------

The step as in run 12 (the 3,882 nets open, every other wire in place) was run again for its
first iteration with the router's per-tile debug output (``set_debug_level DRT autotuner 1``).
The router reads every net and assigns tracks to every net's guides, as in a full route::

   Number of nets:           105343
   [INFO DRT-0184] Done with 465784 vertical wires in 8 frboxes and 332311 horizontal wires in 7 frboxes.

Its first three iterations cut the whole die into tiles of 7 by 7 gcells of 0.57 um (2,679
tiles) and visit every tile. With routed nets in the design they rip up only the open nets, but
each tile still takes in every net that crosses it, checks every shape in it and writes its nets
back; only from the fourth iteration on are tiles without violations skipped. Of the 695 tiles
that the first iteration finished, the 526 crossed by an open net's guides (the 3,882 nets have
104,932 guide boxes) took 6.6 s on average and the others 1.0 s. That
makes about 40 minutes for the iteration at six threads, as runs 08 and 12 found at eight (25 to
35 minutes). The tiles of one quarter of the die are kept until the quarter is done, so the
memory is a full route's too (31.7 GB after a fifth of the iteration).

It stopped as run 12's first attempt had, on the same pin::

   [ERROR DRT-1231] Pin g_overflow\[0\].u_overflow_bank.g_pair\[3\].odd_low\[6\]$_DFF_P_/D does not have access point

The pin's net, ``net14325``, was not open. Inside a tile the router finds a routed net's pins
where its wires end on them, then gives each pin its access points inside the tile; the error
means that none lies inside. This D pin of an SDFHx1 at x = 163.296 um has an M2 shape from
x = 163.580 to 163.732 um and its access point on M1 at x = 163.701 um, and the first
iteration's tile border runs at x = 163.590 um (41 tiles of 3.99 um). The base route's wire ends
on the pin's M2 shape left of the border. The full route never meets this, since its first
iteration starts from the guides and its later ones skip tiles without violations. The access
points had not changed: a new pin access analysis of the repair database gave all 370,607 pins
of unchanged cells the preferred access point that the database held from the base flow (363
differed, all on the 181 changed cells). Such pins lie anywhere on the die, and each tile offset
of the first three iterations (0, -2 and -5 gcells) cuts a different set of them, which is why
each attempt of runs 08, 10 and 12 stopped on another pin, none near a change.

Changes to the route step
-------------------------

- Every routed net that is not open is held as special wiring while the router runs (its
  segments and vias, and its patches read from the wire's opcodes, since the path iterator skips
  them), without its guides. The router sees held wires only as fixed shapes, so they cannot
  raise DRT-1231. Afterwards the special wiring goes and the guides come back, and each held net
  must still have its own wire (FLW-0862). On the repair database, holding and releasing every
  net without a route left all 105,345 nets' wires, special flags and guides as they were (27 s
  and 5 s). The 319 clock nets of a non-default rule stay routed nets, so that their spacing is
  kept.
- An open net whose cells, pins and cell positions are the base layout's gets the base layout's
  wire back (read from ``ECO_BASE``, checked by the ids of its vias and pins). Of the 3,882 open
  nets, 3,534 got their wires back, and the 348 nets whose pins changed are routed.
- One sweep of the whole die routes the open nets, then the repair steps of the router's own
  schedule follow (``detailed_route -single_step_dr``, ``drt::detailed_route_step_drt``), without
  the second and third sweeps.
- Violations left fail the attempt (FLW-0863) and list their nets in ``eco_route_reopen.txt``,
  beside the pins of DRT-1231 that the flow lists; the next attempt opens them. Each attempt has
  its log (``5_eco_route_attempt1.log`` and on). The last attempt, and any attempt when
  ``ECO_ROUTE_ALL_ABOVE`` is 0, routes every net from the guides, and a full route that fails is
  not tried again.

A layout on which the clock and repair steps changed nothing (run 16's base layout without its
fill, both counts 0) took the path without a route, as before::

   ECO nets changed by the clock and repair steps: 0
   ECO route: no net changed, so the base layout's wires stand and only the fill is put back
   [INFO DPL-0001] Placed 138897 filler instances.
   worst slack max -8.09
   worst slack min -8.45

(2 min 15 s, 3.7 GB). A line of ``eco_route_reopen.txt`` in neither form stops the step with
FLW-0860, and a net that is not in the design with FLW-0861.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - First iteration
     - Later
     - Peak
     - End
   * - Run 16, full route, eight threads
     - 105,343
     - 26 min 30 s, 39,365 violations
     - 6,105, 4,975, 196, 13, 1, 1, 0 (1 h 48 min 50 s)
     - 35.8 GB
     - clean
   * - As run 12 (first iteration only)
     - 3,882
     - stopped after about 10 min on DRT-1231
     -
     - 31.7 GB
     - DRT-1231
   * - Held wiring only
     - 3,882
     - 26 min 54 s, 13,147 violations
     - ended by the kernel in the second iteration
     - 33.7 GB
     - no end
   * - Held wiring, base wires back, router's schedule
     - 348
     - 19 min 21 s, 1,935 violations
     - 1,546 (18 min 37 s), stopped in the third
     - 29.9 GB
     - no end
   * - As the last, with the 945 unchanged nets whose base wire passes within 0.1 um of a
       changed cell opened too
     - 1,293
     - 23 min 5 s, 7,351 violations
     - stopped
     - 32.7 GB
     - no end
   * - This commit's step: held wiring, base wires back, one sweep and the repair steps
     - 348
     - 19 min 44 s, 1,943 violations
     - first repair step at 1,249 after 12 min 34 s, ended by the kernel
     - 34.1 GB
     - no end
   * - As the last, holding only the nets on pins with a shape on M2 or above (27,547)
     - 348
     - 40% after 10 min 8 s (2,286 violations), ended by the kernel
     -
     - 34.1 GB
     - no end

None of the incremental attempts stopped on DRT-1231. They show that the first sweep costs
about 20 minutes at six threads however few nets are open, since the 181 changed cells lie all
over the die and every tile is visited, and that a repair step over those changes costs as
much. The memory is a full route's. Holding only the nets on pins with a shape on a routing
layer, which are the ones whose wires can meet a pin away from its access points, made the
sweep slower and left more violations, because the router routes across the other routed nets
and may not move them in the sweep.

Figures of the incremental route's layout (violations at the end, setup and hold at both
corners against run 16's) do not exist: no attempt finished. Run 16's route step gave, on its
extracted layout with the flow's constraints read after the SPEF, one corner a scene::

   slow  setup -6.35 ps (g_direct[2]...u_sram_sum.u_macro/wdata_in[61])   hold +20.40 ps
   fast  setup +127.05 ps (u_admit.lane_above[0]/D)                       hold +5.90 ps

What was tried and dropped
--------------------------

- Keeping only the held shapes within 8 um of the open nets' guides, to spare the router the
  shapes elsewhere: it left out 0.8% of the shapes with 1,293 nets and 13% with 348.
- ``pin_access`` with the held nets special ended with signal 11 in
  ``odb::dbITerm::setAccessPoint``; the router with the held nets' guides in place stopped with
  ``[ERROR DRT-0218] Guide is not connected to design``. The step lets the router's own pin
  access run and takes the held nets' guides off.

Not checked
-----------

- No incremental route finished, so its time to the end, its final violation count, the retry
  after FLW-0863 and the layout's timing are unknown; the threshold-voltage step, final report,
  GDS and sign-off were not run on any result of this step.
- The step with ``ECO_ROUTE_ALL_ABOVE = 0`` (the flow's setting) routes as run 16 did, but was
  not run here; it now also fails on violations left (FLW-0863).
- The times above were taken while other jobs used up to 16 threads.
