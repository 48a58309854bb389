Clean-checkout make signoff
===========================

A clean clone of commit 01c7b07 (RTL of commit 8bfeb05, unchanged) in a build folder of its own,
built with ``make signoff`` at eight threads from 17:13 (UTC, 2026-12-25) on a new machine: no
earlier build folder or database was used. Two earlier starts on the same day were stopped in
their first minutes, one for the change of ``make signoff`` to ``--record`` and one because a
follow-up script had started a second ``make`` in the same folder; their folders were deleted and
nothing of them was used.

Base flow
---------

Global route gave run 12's figures exactly (the same inputs at the same thread count; the
stages before it were not compared one by one), for example its log::

   Hold at the load pin, round 1: 282 endpoints under 10 ps (worst -24.5 ps), 300 buffers
   Hold at the load pin, round 2: 8 endpoints under 10 ps (worst 5.4 ps), 8 buffers
   [INFO RSZ-0094] Found 1521 endpoints with setup violations.
   [INFO RSZ-0051] Resized 780 instances: 270 up, 0 up match, 0 down, 510 VT
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18 hold buffers.

and the flow's metrics after global route: setup -0.44 ps (one endpoint), hold +9.64 ps,
110,367 standard cells of 14,582 um2.

Stage times (the flow's logs): synthesis 1 min 45 s, floorplan 1 min 46 s, placement 13 min 34 s
(global 8 min 7 s), clock stage 13 min 33 s, global route 18 min 40 s: 50 minutes from the
start to the detailed route.

Detailed route: 1 h 44 min 36 s at eight threads, peak 38.1 GB, with run 12's violations by
iteration (39,479, 6,372, 4,846, 195, 12, 0); run 12's took 2 h 15 min, and nothing else ran on
the machine during this one.

Fill, final report and GDS of the base flow took 7 minutes (final report 6 min 59 s). The base
flow ran from 17:13 to 19:54: 2 h 42 min.

ECO
---

The clock and repair steps gave run 13's figures (run 12's layout is the same layout)::

   ECO clock: 0 buffers inserted, 0 drivers swapped
   ECO before repair
   worst slack max -16.86
   worst slack min -11.16
   tns max -26.7
   ECO slew: 7 pins to repair here
   Hold at the load pin: 415 buffers
   ECO cells changed: 416, nets on them and their neighbours: 6336
   ECO nets to route: 105578

Route step: every net routed again from the guides, detailed route 1 h 45 min 38 s at eight
threads, peak 38.2 GB; violations by iteration 39,419, 6,277, 4,957, 229, 13, 1, 1, 0; no
antenna violation. The step's report on the extracted layout (both corners)::

   ECO after repair
   worst slack max -16.28
   worst slack min 7.72
   tns max -69.9
   _117384_/B                            320.00  330.05  -10.05 (VIOLATED)
   ... 10 pins over the slew limit, by 0.5 to 10.1 ps

So hold lost 1.7 ps in the full route (from the repair's +9.42 ps), where run 11 had lost 8.6 ps
from +15.0 ps.

Threshold-voltage step::

   ECO VT round 1: 93 cells swapped to SLVT, worst setup -16.28 ps
   ECO VT round 2: 7 cells swapped to SLVT, worst setup -16.28 ps
   ECO VT round 3: 5 cells swapped to SLVT, worst setup -16.28 ps
   ECO VT round 4: 6 cells swapped to SLVT, worst setup -16.28 ps
   ECO VT slew round 1: 68 pins within 25 ps of the limit, 0 drivers swapped to SLVT
   ECO VT: 10 pins over the slew limit after the swaps
   ECO VT: 111 cells swapped to SLVT, 0 swaps undone for hold
   ECO VT after the swaps
   worst slack max -16.28
   worst slack min 7.72
   tns max -16.3

The swaps mended every setup miss but one, and neither the last setup miss nor the slew misses
can be mended by a swap:

- The setup miss, as the ECO timed it, is the output ``tuple_ready`` (-16.3 ps at SS; sign-off
  has it at +8.3 ps, since it counts the budget from another register, below). Its launching register
  ``u_admit.lane_direct_next[1]`` is clocked from ``clkbuf_leaf_23_clk_regs`` at 465.7 ps late
  and 410.9 ps early (the 5% derates), 438.3 ps midway: 30.8 ps after the mean of the
  flip-flops (407.5 ps), the latest of the 621 port registers of ``clk`` and inside the 50 ps window, so
  the ECO's clock step, which moves only registers more than 45 ps from the mean, left it. The
  budget is counted from the mean register arrival, on the early arrival of the register that
  the constraints take for it (410.2 ps), and the path is timed from the register's late arrival:
  the 650 ps output delay and 30 ps of uncertainty leave 320 ps from 410.2 ps, and the launch at
  465.7 ps takes 55 ps of it before the register's own delay and eight cells, 280.7 ps in all. Every cell of the path is SLVT
  already, so the step has nothing left to swap. (At global route the one endpoint below zero was
  ``u_admit.lane_above[0]``, -0.4 ps; the slack of ``tuple_ready`` there was not read.)
- The slew misses are the 64 loads of one net, ``net14684``, driven by the SLVT buffer
  ``place14685`` (BUFx10) from ``g_overflow[0].u_overflow_bank.odd_index[2]``, the pair index of
  the 32-way key select; the driver has no faster twin, and the repair step leaves misses of up to
  10 ps to the swap (``ECO_SLEW_TO_VT``), since they did not exist before the route (the repair
  saw that net within the limit on the base layout's wires).

The ECO ran from 19:54 to 22:00 (2 h 6 min): clock step 1 min, repair 2 min 40 s, route step 1 h
52 min with its extraction, threshold-voltage step, final report and GDS 9 min 30 s.

The project's checks in ``make signoff``
----------------------------------------

``make scan-shift``: ``SCAN SHIFT PASS: 17 chains, 15054 scan flops, 1191 cycles``.
``make reports``: 110,782 standard cells counted (14,612 um2), 51.2% of the core with the
macros, 10.8% SLVT cells (11,178 of 103,653 logic cells and buffers); clock insertion of ``clk``
at SS 332.4 to 459.4 ps over the flip-flops, mean 407.5 ps, port registers from -43.8 to +30.8 ps
about the mean (none outside the 50 ps window). ``make pin-order-check``: ``PIN ORDER CHECK
PASS`` (the committed west-edge table holds for this layout). ``make latency``: ``LATENCY PASS``,
3 to 7 cycles at the direct banks and 4 to 8 at the overflow banks. ``make reset-xsim``: four
passes. The per-bank slack report: crossbar to bank +198.1 ps or more, read to accumulate
+119.9 ps or more.

Sign-off
--------

``signoff run signoff/gbu.toml --record --out build/signoff/full -j 8`` (signoff 1.6d, from
``make signoff``, 24 min)::

   PASS  lvs          7 of 7 items passed, 264 s
   FAIL  electrical   11 of 13 items passed, 331 s
           fail slew/func/FF: 10 pins over; worst _117384_/B 0.3305 ns (at most 0.32), _117103_/B 0.3303 ns (at most 0.32)
           fail slew/shift/FF: 10 pins over; worst _117384_/B 0.3305 ns (at most 0.32), _117103_/B 0.3303 ns (at most 0.32)
   FAIL  slack        38 of 39 items passed, 334 s
           fail setup/func/SS: -0.010663 ns (at least 0), tuple_key[4] to u_admit.lane_above[0]$_DFF_P_/D; 3 of 32073 endpoints miss, by 0.02456 ns in all
   PASS  power        4 of 4 items passed, 664 s
   PASS  ir           2 of 2 items passed, 936 s
   FAIL  clocks       14 of 16 items passed, 1147 s
           fail slew/func/TT: 88.407 ps (at most 60), u_drain.read_source[3]$_DFF_P_/CLK; 1 of 15062 pins over
           fail slew/shift/TT: 88.407 ps (at most 60), u_drain.read_source[3]$_DFF_P_/CLK; 1 of 15062 pins over
   PASS  routing      6 of 6 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 1417 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gbu (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

(an excerpt; every other check passed). ``make signoff`` took 5 h 15 min, from 17:13 to 22:28.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 11 (signed off; built stage by stage)
     - Run 14 (clean checkout)
   * - Setup, SS / TT / FF
     - +9.5 / +90.8 / +138.4 ps
     - -10.7 ps (3 endpoints, -24.6 ps in all, ``tuple_key[4]`` to ``u_admit.lane_above[0]``) / +68.9 / +115.5 ps
   * - Output ``tuple_ready``, SS
     - not read
     - +8.3 ps
   * - Hold, FF / TT / SS
     - +6.4 / +15.5 / +27.3 ps
     - +7.7 / +15.4 / +24.9 ps
   * - Port-register skew, SS / TT / FF
     - 45.8 / 32.0 / 25.7 ps
     - 43.8 / 33.0 / 27.5 ps, none of 617 over
   * - Clock slew at the registers, TT
     - 53.4 ps
     - 88.4 ps at ``u_drain.read_source[3]`` (1 of 15,062 pins over 60 ps)
   * - Slew
     - none over
     - 10 pins over at FF (worst 330.5 ps), all on ``net14684``; none at SS or TT
   * - Static IR drop, VDD / VSS
     - 1.33% / 1.32%
     - 1.38% / 1.10%
   * - Power on the workload, TT
     - 97.3 mW
     - 98.8 mW
   * - Cell area (sign-off's figure), wire length
     - 15,131 um2, 868,369 um
     - 14,446 um2, 819,486 um

What the three misses are:

- Setup. Sign-off's three misses are input paths into the admission registers:
  ``tuple_key[4]`` to ``u_admit.lane_above[0]`` -10.7 ps, ``tuple_key[100]`` to
  ``u_admit.lane_above[3]`` -10.2 ps, ``tuple_key[35]`` to ``u_admit.lane_above[1]`` -3.7 ps
  (``build/signoff/full/timing/func/SS/setup.rpt``). In the worst, the input delay of 650 ps
  starts from the late arrival of the register that sign-off takes for the mean
  (``g_overflow[0].u_overflow_bank.g_pair[1].odd_low[2]``, 434.8 ps), the capture register is
  clocked at 405.3 ps early, and the path from the pin to the register's D is ten cells and 287.7 ps,
  every cell SLVT already (among them a hold buffer at the D pin, ``hold_load_7720905``, 20.0
  ps, from the hold repair at global route): 30 ps go to the two arrivals and 30 ps to
  uncertainty. The
  flow's constraints did not show these paths as failing after the threshold-voltage step (its
  one miss was ``tuple_ready``, -16.3 ps, above), and sign-off in turn has ``tuple_ready`` at
  +8.3 ps, so the flow and sign-off disagree by 20 ps or more on the port paths, whose budgets
  both count from the mean register arrival (``at_mean_arrival`` in the functional
  constraints). The cause is the order in which the flow reads them: ``flow/eco_vt.tcl`` (and
  the ECO's other steps in ``flow/eco.tcl``) read the functional constraints before the SPEF,
  so ``at_mean_arrival`` measures the mean on arrivals without the layout's parasitics and takes
  ``g_overflow[0].u_overflow_bank.forward_sum[15]`` (410.2 ps early) for it, where sign-off,
  with the SPEF loaded, takes ``g_overflow[0].u_overflow_bank.g_pair[1].odd_low[2]`` (434.8 ps
  late). Three sessions on the final database and SPEF (slow corner only) show it: with the SPEF
  read first and then the functional constraints, alone or on top of the stage's own
  constraints, ``tuple_key[4]`` to ``u_admit.lane_above[0]`` is -10.7 ps and ``tuple_ready``
  +8.3 ps, as in sign-off; with the functional constraints read before the SPEF, +13.9 ps and
  -16.3 ps, as in the ECO. So the threshold-voltage step never saw the admission inputs as
  failing. Every cell on the worst path is SLVT already, so a swap cannot mend that one in
  either view; the clock of the admission registers (later, inside their window) or the logic
  before them must change.
- Slew at FF. The ten pins of ``net14684`` above, 0.5 to 10.5 ps over at the fast corner; the
  flow's ECO checks slew on its two corners and did see these ten pins, but leaves misses up to
  10 ps to the threshold-voltage swap, which has nothing to swap on an SLVT driver.
- Clock slew at TT. ``u_drain.read_source[3]`` takes its clock from the branch net
  ``clknet_3_0_0_u_drain.drain_clk`` (eight loads, 32.7 fF of wire, its driver at (136, 94) um
  and this flip-flop at (124, 138) um) rather than from a leaf buffer: 88.4 ps at typical where
  the limit is 60 ps. No step of the flow checks clock slew at the registers against that limit,
  and why the tree put this flip-flop on a branch net was not traced.

``runs/signoff.csv`` now holds this run's figures (written by ``--record``); run 11's are in its
record above and in the history of that file.

Hand-off views and reports
--------------------------

After ``make signoff``, in the same folder: ``make views views-check timing-reports ir-report
bank-table pin-order image`` (22:28 to 22:45). ``make views-check`` read each view back, 8 of 8.
Excerpt of ``readback.log``::

   gbu.v: top gbu linked with the kit's slow Liberty, 676 ports (461 in, 215 out), 105102 instances
   gbu.spef: 105578 nets, every loaded net annotated; 1373 drivers without a load have no parasitics
   setup at tuple_key[0] -121.7 ps, hold 242.4 ps; clk to result_valid 504.9 ps late, 491.5 ps early   (slow)
   setup at tuple_key[0] -93.7 ps, hold 162.2 ps; clk to result_valid 304.6 ps late, 304.0 ps early   (fast)
   macro gbu, class BLOCK, 225.504 x 187.920 um (die 225.504 x 187.920 um), 13 obstruction shapes
   block gbu, die 0.000 0.000 225.504 187.920 um; 249735 instances: 105102 with signal pins (22 macros), 144633 taps, fillers and decaps
   top cell gbu, bounding box 0.000 0.000 225.504 187.920 um (225.504 x 187.920 um), database unit 0.00025 um

``make timing-reports`` (``timing_summary.txt``; one session a mode and corner)::

   func   slow      setup WS   -10.7 ps  TNS     -24.6 ps      3 failing  hold WS    24.9 ps  TNS       0.0 ps      0 failing
   func   fast      setup WS   115.5 ps  TNS       0.0 ps      0 failing  hold WS     7.7 ps  TNS       0.0 ps      0 failing
   func   typical   setup WS    68.9 ps  TNS       0.0 ps      0 failing  hold WS    15.4 ps  TNS       0.0 ps      0 failing
   shift  slow      setup WS   225.4 ps  TNS       0.0 ps      0 failing  hold WS    26.2 ps  TNS       0.0 ps      0 failing
   shift  fast      setup WS   590.5 ps  TNS       0.0 ps      0 failing  hold WS    10.1 ps  TNS       0.0 ps      0 failing
   shift  typical   setup WS   459.3 ps  TNS       0.0 ps      0 failing  hold WS    15.4 ps  TNS       0.0 ps      0 failing

The functional figures equal sign-off's. In the shift mode sign-off's worst hold at FF is
7.7 ps, the same path as in the functional mode, where this report has 10.1 ps; the difference
was not traced (as in run 11).

``make ir-report`` (psm on the sign-off feed points, cells at the timer's default activity)::

   VDD typical  worst drop  22.10 mV  3.15% of 0.700 V; worst pin 22.06 mV at (219.154, 19.104) um on M1, g_overflow[1].u_overflow_bank.u_sram_count.u_macro/VDD
   VSS typical  worst drop  16.70 mV  2.38% of 0.700 V; worst pin 16.67 mV at (65.988, 37.800) um on M1, place13984/VSS
   VDD slow     worst drop  23.90 mV  3.79% of 0.630 V; worst pin 23.87 mV at (219.154, 19.104) um on M1, g_overflow[1].u_overflow_bank.u_sram_count.u_macro/VDD

Sign-off's ir check on the workload's activity gives 1.38% on VDD (9.65 mV at
``clkbuf_leaf_51_clk``, 66.15, 33.75 um) and 1.10% on VSS, which is the figure judged against the
2.5% limit.

``make pin-order`` wrote the committed ``doc/pin_order_west.csv`` again unchanged (391 west-edge
pins); ``make bank-table`` wrote ``doc/bank_figures.rst`` and ``make image`` the layout picture,
both committed from this run. These views come from a layout that fails sign-off, so they are
not a release.

After the record: the threshold-voltage step with the SPEF read first
---------------------------------------------------------------------

``flow/eco_vt.tcl`` now reads the route step's SPEF before the functional constraints. With
that change pulled into the same folder, ``make eco`` ran the threshold-voltage step again on
run 14's route database (its inputs alone had changed) at 23:02::

   ECO VT before the swaps
   worst slack max -15.10
   worst slack min 7.72
   tns max -83.3
   ECO VT round 1: 101 cells swapped to SLVT, worst setup -11.01 ps
   ...
   ECO VT round 4: 6 cells swapped to SLVT, worst setup -11.01 ps
   ECO VT: 10 pins over the slew limit after the swaps
   ECO VT: 119 cells swapped to SLVT, 0 swaps undone for hold
   ECO VT after the swaps
   worst slack max -11.01
   worst slack min 7.72
   tns max -13.9

So the step now sees the admission inputs that sign-off fails (-11.0 ps here against sign-off's
-10.7 ps on the layout above, with two corners loaded in one session here and one a session in
sign-off). A session on the new final database and SPEF (slow corner, SPEF read first) gives
``u_admit.lane_above[0]`` -10.66 ps (unchanged: its path is all SLVT), ``u_admit.lane_above[3]``
-2.53 ps (from -10.2 ps) and ``u_admit.lane_above[1]`` +0.31 ps (from -3.7 ps), and ``tuple_ready``
+8.33 ps: the swaps mended part of the two paths that still had LVT cells. The layout that this run left in the
folder is this variant, which no sign-off run has judged; every figure of run 14 above is from
the layout before it. ``flow/eco.tcl`` reads the constraints before the SPEF too, and is not
changed yet.
