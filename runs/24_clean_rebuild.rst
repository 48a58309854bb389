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
   * - Detailed route, iterations 3 to 5 (256, 6 and 0 violations)
     - 57 min 48 s (the whole route 3 h 41 min 39 s)
     - 06:21

The detailed route took up to 40.0 GB and 11 threads on average: 9 h 6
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

Base layout and ECO
-------------------

The base detailed route ended with 0 violations (38,341, 6,406, 4,564, 256, 6, 0 after
iterations 0 to 5). The base flow's final report read setup -25.24 ps at SS (overflow bank 0's
``odd_index[1]`` to its key write gate) and hold -21.84 ps at FF (``tuple_key[32]`` to
``u_admit.lane_pair_tight[3]``).

The ECO's clock step added 13 buffers and put 9 registers on an earlier tap. Its repair step
added 180 hold buffers (worst hold -106.7 ps at FF before them) and split 10 nets, with setup
at -4.01 ps before legalization, which is left to the threshold-voltage step. 5,065 nets were
to be routed again, so the route step routed every net; it started at 06:48 and ended with the
session, and the folder was lost with its machine.

The clock step's log shows a miss that the ECO could not mend: ``u_reset_sync_result``'s two
stages were late by +64.5 ps against the 50 ps port-register window at SS ("no tap within 25
um brings it inside, left"), and by +68.1 ps after the clock-slew step had buffered them. The
global-placement hook had put the result port's synchronizer at its port's driver, at (220.5,
148.5) um, where every register within about 25 um sits behind overflow bank 0's clock gates;
the tree hung the two stages on ``clknet_4_15_0_clk_regs``, whose driver
``clkbuf_4_15_0_clk_regs`` stands at (184.5, 107.7) um, about 77 um of wire away. The ready
port's synchronizer was inside its window.

Status
------

Ended with its session in the ECO's route step; the folder is lost. Not run or read: the ECO
after its repair step, the scan shift simulation, the reports, sign-off and the hand-off views
of this layout. Run 26 (``26_new_layout.rst``) builds the next layout, with the hook mended and
the sampler's 32-bit vote counts.
