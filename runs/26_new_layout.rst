Run 26: the new layout, from an empty folder
============================================

A clean clone of main, checked out at commit 67383aa, built by ``make signoff`` from an empty
build folder, with both detailed routes on 12 threads and the other stages on 8, started at
08:26. Against run 24 (commit cb14fbd) its layout inputs differ in two places:

- RTL: the sampler's vote counts are 32 bits and saturate at 2^32 - 1 (specification, Base
  choice), so that two saturated counts can no longer tie within a pass that SAMPLE_COUNT can
  count.
- Flow: the global-placement hook takes a port reset synchronizer to the nearest register on its
  own clock net when none lies within 25 um of its port's driver (``25_placement_probe.rst``).

Stage times
-----------

From the flow's logs (elapsed time of each step). Synthesis, floorplan and global placement ran
beside a CI run (24 min 56 s, commit 53906bc).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Ended (about)
   * - Synthesis
     - 2 min 15 s
     - 08:28
   * - Floorplan, macros, taps, grid, I/O placement
     - about 3 min
     - 08:32
   * - Global placement (with the scan stitch and the synchronizers' hook)
     - 15 min 43 s
     - 08:49
   * - Resizing and detailed placement
     - 8 min 48 s
     - 08:57
   * - Clock tree with its timing repair
     - 32 min 40 s
     - 09:29
   * - Global route with its repairs
     - 1 h 21 min 40 s
     - 10:51
   * - Detailed route (38,368, 6,392, 4,978, 192, 8, 1, 1, 0 violations), peak 40.0 GB
     - 1 h 47 min 42 s
     - 12:39
   * - Fill, final report and GDS of the base layout
     - about 9 min
     - 12:48
   * - ECO clock and repair steps
     - about 6 min
     - 12:54

The hook's log line for the result port: ``u_reset_sync_result`` went to
``g_overflow[0].u_overflow_bank.forward_valid``, 27.5 um from the port's driver; the ready
port's synchronizer stayed at its driver (nearest register of its clock 6.5 um away).

Clock tree
----------

``flow/report_clock.tcl`` at SS on ``4_1_cts.odb`` with placement parasitics: 638 port
registers on ``clk`` between -29.3 and +69.4 ps of the mean (431.8 ps), two outside the 50 ps
window, neither a synchronizer: ``u_ingress.c0_valid`` (+69.4 ps) and ``u_admit.ready_open``
(+59.8 ps). Both hang on ``clknet_4_9_0_clk_regs``, a level-4 net of the register tree whose
driver stands 83 and 50 um from them (ten loads, the farthest 109 um away). Their late clocks
cost the clock stage's repair: setup -43.4 ps at SS on ``tuple_ready`` and hold -4.9 ps at the
two registers' D pins after 1,637 hold buffers. Global route's timing repair ran 66 min: it began at
-67.0 ps (overflow bank 0's key write gate) and ended at -48.2 ps on ``tuple_ready`` (TNS
-10,462 ps, setup margin 30 ps), with hold -4.5 ps at ``u_admit.ready_open``'s D pin; run 24's
global route ended at -9.53 ps.

Base layout and ECO
-------------------

The base layout's final report: setup -64.03 ps at SS, hold -19.67 ps at FF. The ECO's clock
step put the three late port registers on earlier taps: ``u_admit.ready_open`` from +62.3 to
+11.1 ps, ``u_ingress.c0_valid`` from +72.2 to +13.1 ps, and ``g_direct[6].u_direct_bank.busy``
from +50.2 to -12.5 ps; no port register was left outside its window. Its repair step split 11
nets and changed 241 cells, and left setup at -56.49 ps (overflow bank 0's key write gate enable,
``u_sram_key.u_write_gate.u_icg/ENA``) for the threshold-voltage step; 4,672 nets are routed
again, so the route step routes every net. It started at 12:54 and was in its iteration 3 at
14:16.

Status
------

Running when this record was written (14:18): the ECO's route, then its threshold-voltage and
power steps, the project's checks and sign-off. Whether the threshold-voltage step takes the
-56.5 ps of setup at the key write gate is not known yet; run 24's base layout had -25.2 ps on
the same kind of path.
