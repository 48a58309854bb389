Run 24: the layout of the RTL repairs again, from an empty folder
=================================================================

A clean clone of main, checked out at commit cb14fbd, built by ``make signoff`` from an empty
build folder on a machine of its own, with both detailed routes on 12 threads and the other
stages on 8, started at 00:47. Its layout inputs (RTL, constraints, flow scripts and settings)
are those of commit b42c098, to which run 23 moved after its first clock tree; run 23's folder
was lost with its machine before its base detailed route ended (``23_rtl_repairs.rst``). Nothing
ran beside it, apart from the two OpenSTA sessions below (two threads each, during the base
detailed route's first iteration).

Stage times
-----------

From the flow's logs (elapsed time of each step):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Ended (about)
   * - Synthesis
     - 5 min 36 s
     - 00:53
   * - Floorplan, macros, taps, grid
     - 4 min 1 s
     - 00:57
   * - Global placement (with the scan stitch and the port synchronizers' hook)
     - 19 min 19 s
     - 01:16
   * - Resizing and detailed placement
     - 14 min 29 s
     - 01:31
   * - Clock tree with its timing repair
     - 31 min 15 s
     - 02:02
   * - Global route with its repairs
     - 36 min 35 s
     - 02:39
   * - Detailed route, iteration 0 (38,341 violations)
     - 49 min 24 s
     - 03:31
   * - Detailed route, iteration 1 (6,406 violations)
     - 1 h 4 min 56 s
     - 04:37
   * - Detailed route, iteration 2 (4,564 violations)
     - 49 min 31 s
     - 05:27
   * - Detailed route, iteration 3
     - running at 05:43 (3,289 violations at 40%)
     -

The detailed route took up to 39.1 GB (peak of iteration 1) and 11 threads on average: 9 h 6
min of processor time in iteration 0's 49 min.

Same figures as run 23
----------------------

Every figure that both runs reached is equal: global route's 1,009,232 um of wire with no
overflow, its setup of -9.53 ps at SS (TNS -11.27 ps) and hold of -11.61 ps at FF in the flow's
report, and the detailed route's violations after iterations 0 and 1 (38,341 and 6,406). Run 23
ran beside two CI runs in those iterations (1 h 8 min and 57 min), so the times do not compare.

``scan_en`` in shift mode, before the route
-------------------------------------------

OpenSTA (``openroad``) on the global-route database ``5_1_grt.odb``, one corner loaded in each
session, the platform's wire RC with placement parasitics, ``set ::clock_tree_built 1``, the
shift SDC and propagated clocks, ``report_checks -from [get_ports scan_en]``:

.. list-table::
   :header-rows: 1

   * - From ``scan_en``
     - SS
     - FF
   * - Setup, worst to a ``clk`` register or gate
     - +7,208.3 ps
     - +7,496.7 ps
   * - Setup, worst to a ``pclk`` register
     - +7,089.4 ps
     - +7,385.8 ps
   * - Hold, worst
     - +76.8 ps
     - +47.5 ps (``u_drain.read_source[7]`` SE)

So the shift budget of 2 ns and the hold from the port hold with room at both corners before the
route. The same sessions read hold misses of up to -17.4 ps at FF on scan links (SI pins), which
the ECO's hold repair takes, as in earlier runs. Sign-off's own figures for this layout do not
exist yet.

Status
------

When this record was written (05:45) the base flow's detailed route was in its iteration 3,
and the base flow's final report, the ECO, the project's checks and sign-off were still to run.
The base flow has taken 4 h 58 min so far, against 2 h 48 min for all of it in run 16 (commit
509ae77, eight threads), whose flow reached the end of global route in 52 min; each stage up to
global route took two to three times run 16's time here (synthesis 5 min 36 s against 1 min 55
s, the clock tree 31 min against 14 min 27 s, global route 36 min 35 s against 19 min 28 s). The ECO's route step
routes every net again when its clock and repair steps changed any, and took about as long as
the base flow's detailed route in runs 16 and 22. Estimated from that at this machine's pace, the
whole ``make signoff`` takes over nine hours, longer than the session it runs in; a stop ends it, and ``make signoff`` in the same folder goes on from the stage that had
not finished, as in run 16.

What was not run or read: the end of the detailed route, the ECO, the scan shift simulation, the
reports, sign-off and the hand-off views of this layout.
