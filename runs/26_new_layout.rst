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

The route step routed every net (0 violations, from 12:54 to 14:32). The threshold-voltage step
swapped 44 register-file clock gates and 166 data cells to SLVT: setup went from -80.4 ps to
+5.46 ps in its own report, with hold at -6.13 ps and 3 pins over the slew limit left; it took
two launch clock buffers to LVT for scan-link hold (``clkbuf_0_clk_regs`` and
``clkbuf_2_2_0_clk_regs``), and found no launch clock buffer that mends five other links.

Sign-off
--------

``signoff run --record`` in ``make signoff``, ended at 15:42:

- Passed: rebuilt, lock, placement, size, structure, design, grid, bench (16 of 16), equiv,
  macros, crossings, coverage, lvs, parasitics, corners, power; not applicable: frozen, antenna.
  The project's reset simulation passed.
- FAIL electrical: 3 pins over the 320 ps slew limit at SS in both modes, worst
  ``eco_split_021419/A`` at 330.8 ps and ``_170115_/B`` at 329.0 ps. The first is the input of a
  buffer that the ECO's repair step put at the centre of a split net's far loads; its repair log
  already read 434.1 ps there before the route, so the split rule itself made the long input
  wire.
- FAIL slack: hold at FF in both modes, -6.2 ps, 4 endpoints, all scan links (worst
  ``g_direct[4].u_direct_bank.forward_row[4]`` QN to ``forward_valid`` SI), by 14.3 ps in all.
  Setup passed at every corner in both modes.

- FAIL clocks: port-register skew at SS 62.9 ps against 50 ps at one of 632 port registers,
  ``g_direct[7].u_direct_bank.zero_valid`` (clock at 479.9 ps, mean 417.0 ps). The ECO's
  clock-slew step had given it a clock buffer of its own (its log: clock +11.8 ps), which the
  window step did not see again.
- Also passed: ir, drc, routing, gatesim (24 of 24), mutants, goals; not applicable: levels,
  faults, record.

The verdict, at 15:42: ``SIGNOFF FAIL gbu (not signed off): 26 passed; failed: slack, clocks,
electrical``. The figures that ``--record`` wrote to ``runs/signoff.csv`` are not committed, since
the layout is not signed off.

Status
------

Not signed off: electrical, slack and clocks fail. All three misses are the ECO's: the split
buffer's input wire, scan-link hold that the full route moved after the repair step, and a
clock-slew buffer that took a port register out of its window. They need the next ECO
on this base layout.
