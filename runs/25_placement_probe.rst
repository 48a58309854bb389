Run 25: the pace of this machine and the port synchronizers' neighbours, to global placement
=============================================================================================

A clean clone of main at commit 8c65b10 (the layout inputs of run 24), ``make signoff`` from an
empty build folder, started at 08:05 and stopped at 08:26 after global placement, since the
sampler's vote counts were to change the RTL of the next layout. It served two ends: to time
the stages on this machine against run 24's, and to read, on a global placement of run 24's
inputs, which registers on the ungated clock lie near each stream port's driver.

Stage times, from the flow's logs and the folder's file dates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 25
     - Run 24
   * - Synthesis
     - 2 min 36 s
     - 5 min 36 s
   * - Floorplan, macros, taps, grid, I/O placement
     - about 3 min 7 s
     - 4 min 1 s, without the two I/O steps
   * - Global placement (with the scan stitch and the port synchronizers' hook)
     - 12 min 46 s
     - 19 min 19 s

Registers on ``clk`` without a clock gate, nearest to each port's driver, on
``3_3_place_gp.odb`` (an OpenROAD session that lists the flip-flops on the clock net of each
synchronizer's first stage, clock gates and macros left out, by Manhattan distance from the
driver's origin):

.. list-table::
   :header-rows: 1

   * - Port, driver
     - Nearest register on the ungated clock
     - Distance
     - Within 40 um
   * - ``tuple_ready``, ``output2087`` at (2.6, 84.2) um
     - ``u_admit.lane_direct_same[1]``
     - 9.1 um
     - 82 of 156
   * - ``result_valid``, ``output2086`` at (222.6, 148.4) um
     - ``g_overflow[0].u_overflow_bank.forward_valid``
     - 50.7 um
     - 0 of 156

This is why run 24's tree hung the result synchronizer on a far leaf: at its driver it had no
register of its own clock within 50 um. The global-placement hook now takes a synchronizer to
the nearest register on its clock when none lies within 25 um of the driver (commit 67383aa);
on this placement that moves the result synchronizer to ``forward_valid`` and leaves the ready
synchronizer at its driver, as a session of the hook's code on the same database printed.
