ECO route of the changed nets only (trial, not in the flow)
==========================================================

The ECO's route step as ``runs/18_eco_route_trial.patch`` changes it (against commit 830cffa;
the flow on main still routes every net again when the repair changed any), run by hand on run 16's repair database
(``5_eco_repair.odb`` with its SDC and net counts, and the base layout ``6_final.odb``, copied
from run 16's build folder) at six threads: ``make -o build/gbu/eco_repair.done
build/gbu/eco_route.done NUM_CORES=6``, so that make ran the route rule and nothing before it.
The base flow and the ECO's clock and repair steps did not run. The machine was shared with
other jobs, which held up to 25 GB at times; the kernel ended three of the routes below for
lack of memory, and the times below were taken with up to 16 other threads busy.

What the repair step had opened
-------------------------------

Run 16's repair step changed 181 cells (173 hold buffers at their endpoints' pins, six buffers
that split nets near the slew limit, the clock-slew buffer and one driver sized up from
NOR2x1 to NOR2x2). It destroyed the wires of the nets on those cells and of every net on a cell
in the same or an adjacent row within 1 um of them::

   ECO cells changed: 181, nets on them and their neighbours: 3880
   ECO nets changed by the clock and repair steps: 3882

Run 16's route step then routed all 105,343 nets again from the guides (1 h 48 min 50 s of
detailed route at eight threads, peak 35,831 MB, violations by iteration 39,365, 6,105, 4,975,
196, 13, 1, 1, 0).

Why the earlier incremental routes were slow and stopped
--------------------------------------------------------

The plain incremental route (the step as in run 12, the 3,882 nets open and every other wire
in place) was run again for its first iteration with the router's per-tile debug output
(``set_debug_level DRT autotuner 1``). The router reads the whole design and assigns tracks to
every net's guides, as in a full route::

   Number of nets:           105343
   [INFO DRT-0184] Done with 465784 vertical wires in 8 frboxes and 332311 horizontal wires in 7 frboxes.

Its first three iterations then cut the whole die into tiles of 7 by 7 gcells (0.57 um, so
2,679 tiles) and visit every one. With routed nets in the design they rip up only the open
nets, but each tile still takes every net that crosses it into the tile, checks every shape in
it and writes every net back, and only from the fourth iteration on are tiles without
violations skipped. In the 695 tiles that the first iteration finished before it stopped,
tiles crossed by an open net's guides took 6.6 s on average and the others 1.0 s; the 3,882
open nets (104,932 guide boxes) crossed 76% of the tiles. That puts the iteration at about 40
minutes at six threads, as runs 08 and 12 found at eight (25 to 35 minutes). The memory is that
of a full route too, since the tiles of one quarter of the die are kept until the quarter is
done (31.7 GB after 20% of the iteration).

It stopped as run 12's first attempt had, on the same pin::

   [ERROR DRT-1231] Pin g_overflow\[0\].u_overflow_bank.g_pair\[3\].odd_low\[6\]$_DFF_P_/D does not have access point

The pin's net, ``net14325``, was not open. In a tile, a routed net's pins are found where its
wires end on them, and the pin is then given its access points inside the tile; the error
means that none lies inside. This D pin of an SDFHx1 at x = 163.296 um has an M2 shape from
x = 163.580 to 163.732 um and its access point on M1 at x = 163.701 um, and the first
iteration's tile border runs at x = 163.590 um (41 tiles of 3.99 um). The base route's wire
ends on the pin's M2 shape left of that border, away from the access point. The base route
never met this, since its first iteration starts from the guides and its later ones skip tiles
without violations. It is not a change of access points: a new pin access analysis of the
repair database gave every one of the 370,607 pins of unchanged cells the preferred access
point that the database held from the base flow (363 differed, all on the 181 changed cells).
Such pins lie anywhere on the die, and each tile offset of the first three iterations (0, -2,
-5 gcells) cuts a different set of them, hence a different pin in each attempt of runs 08, 10
and 12, none near the changes.

Changes to the route step
-------------------------

- Every routed net that is not open and has no non-default rule is held as special wiring for
  the router (its segments and vias, and its patches read from the wire's opcodes, since the
  path iterator skips them), without its guides; afterwards the special wiring goes, the guides
  come back, and each held net must still have its own wire (FLW-0862). The router sees held
  wires only as fixed shapes, so they cannot raise DRT-1231. The 319 clock nets with a
  non-default rule stay routed nets, so that their spacing is kept.
- An open net whose cells, pins and cell positions equal the base layout's gets the base
  layout's wire back (read from ``ECO_BASE``, checked by the ids of its vias and pins). Of the
  3,882 open nets, 3,534 got their wires back and 348 were routed: the nets whose pins changed.
- One sweep of the whole die routes the open nets, then the repair steps of the router's own
  schedule follow (``detailed_route -single_step_dr`` and ``drt::detailed_route_step_drt``),
  leaving out the second and third sweeps, which rip up every open net in every tile with a
  violation.
- Violations left after the schedule fail the attempt (FLW-0863) and list their nets in
  ``eco_route_reopen.txt``; a pin without access point is listed there by the flow, as before.
  Each attempt has its log (``5_eco_route_attempt1.log`` and so on). The third and last attempt
  routes every net from the guides, which is how run 16 routed: it costs two hours but depends
  on nothing that this step adds.
- ``ECO_ROUTE_ALL_ABOVE`` is 20,000 nets (it was 0, which routed every net again).

Attempts
--------

The figures of the last attempts with these changes were not complete when this record was
written, so this record gives none: whether the changed step routes run 16's repair database to
zero violations, how long it takes and what its timing is are open.

What was tried first
--------------------

- Holding as special wiring alone, the 3,882 nets routed again (the kernel ended it in the
  second iteration): first iteration 26 min 54 s, 13,147 violations, 33.7 GB.
- Holding and the base wires back (348 nets), the router's own schedule (stopped in the third
  iteration): first iteration 19 min 21 s, 1,935 violations; second 18 min 37 s, 1,546.
- As the last, with the 945 unchanged nets whose base wire came within 0.1 um of a changed cell
  opened too (1,293 nets, stopped): first iteration 23 min 5 s, 7,351 violations.
- A held net's shapes only within 8 um of the open nets' guides: it left out 0.8% of the
  shapes, since the changed nets lie all over the die, and was dropped.
- ``pin_access`` before the route, with the held nets special, ended with signal 11 in
  ``odb::dbITerm::setAccessPoint``; the router with the held nets' guides in place stopped
  with ``[ERROR DRT-0218] Guide is not connected to design``. The step therefore lets the
  router's own pin access run and takes the guides of held nets off.

Not checked
-----------

- The step has not run inside a full ``make signoff``, and the threshold-voltage step, the
  final report, the GDS and sign-off were not run on its layout.
- Only run 16's repair database was routed. The retry after violations (FLW-0863) and the last
  attempt's full route did not run here.
