ECO with the constraints after the SPEF: sign-off passes
=======================================================

A clean clone of commit a50c575 (RTL of commit 8bfeb05, unchanged), ``make signoff`` at eight
threads from 00:04 (UTC, 2026-12-26). Only the ECO's inputs differ from run 14's commit
(``flow/eco.tcl``, ``flow/eco_vt.tcl``, ``flow/flow.mk``; the rest is documentation), so the
stages before the ECO were not run again: the clone's build folder was given the base flow's
results, logs, reports and stamps from run 14's folder, and make's content stamps
(``build/gbu/stamps/*.sha``, one per stage) found every base stage's inputs unchanged, so the
first stage that ran was the ECO's clock step. The base layout is therefore run 14's, which in
turn repeated run 12's global and detailed route exactly. This is not a run from an empty
folder: that run, of the release commit, is still to be made.

What changed in the ECO
-----------------------

- Every step reads the layout's SPEF before the constraints (``eco_constraints``), so
  ``at_mean_arrival`` takes the reference register that sign-off takes. In run 14 the repair
  step, with the constraints read first, saw hold at -11.2 ps and put 415 hold buffers in; one of
  them sat at ``u_admit.lane_above[0]``'s D pin and cost the setup path 20 ps, which sign-off
  found 10.7 ps short. With the SPEF first, the same base layout shows::

     ECO before repair
     worst slack max -8.09
     worst slack min -8.45
     tns max -9.9

  and ``tuple_key[4]`` to ``u_admit.lane_above[0]`` at +8.5 ps with +16.3 ps of hold at FF (a
  separate session on the base layout, one corner loaded, SPEF first).
- The clock step gives a flip-flop whose clock slew at SS is over 55 ps a clock buffer of its
  own::

     ECO clock slew: u_drain.read_source[3]$_DFF_P_/CLK 100.2 ps at the slow corner, buffered: 14.2 ps, clock +6.8 ps
     ECO clock slew: 1 registers over 55 ps buffered

- The repair step splits each signal net of eight loads or more whose slowest load comes within
  50 ps of the 320 ps slew limit, the far half of the loads taking a buffer of their own::

     ECO split: net11814 (61 loads, 273.7 ps): 31 far loads to a BUFx10_ASAP7_75t_L at (216.3, 87.0) um, now 136.7 ps
     ECO split: net15324 (85 loads, 296.0 ps): 43 far loads to a BUFx10_ASAP7_75t_L at (17.6, 25.2) um, now 126.6 ps
     ECO split: net15091 (65 loads, 275.4 ps): 33 far loads to a BUFx5_ASAP7_75t_L at (174.4, 14.4) um, now 164.1 ps
     ECO split: net14684 (64 loads, 285.2 ps): 32 far loads to a BUFx10_ASAP7_75t_SL at (149.9, 108.6) um, now 142.0 ps
     ECO split: net14240 (61 loads, 286.6 ps): 31 far loads to a BUFx5_ASAP7_75t_L at (74.8, 127.2) um, now 193.9 ps
     ECO split: net14206 (66 loads, 298.2 ps): 33 far loads to a BUFx6f_ASAP7_75t_L at (73.5, 128.1) um, now 180.4 ps

  (the "now" figures are the resizer's estimate for the new nets, before routing).
  ``net14684`` is the net whose loads run 14's route took from 285 to 330.5 ps at FF.

The repair step then sized one driver for the seven pins that were really over the limit (as in
run 14) and put in 173 hold buffers at their endpoints' pins (156 endpoints under 10 ps, then 9),
against run 14's 415: 181 cells changed, 3,880 nets on them and their neighbours. Setup after
the repair, before legalisation, was -8.09 ps, as before it: the splits cost no endpoint below
that.

Route and threshold-voltage steps
---------------------------------

Every net routed again from the guides: 1 h 51 min 22 s of detailed routing at eight threads,
peak 36.9 GB, violations by iteration 39,365, 6,105, 4,975, 196, 13, 1, 1, 0. On the extracted
layout (both corners loaded)::

   ECO after repair
   worst slack max -6.35
   worst slack min 5.90
   tns max -6.4

with no pin over the slew limit. The threshold-voltage step::

   ECO VT round 1: 80 cells swapped to SLVT, worst setup 9.28 ps
   ECO VT slew round 1: 56 pins within 25 ps of the limit, 1 drivers swapped to SLVT
   ECO VT: 0 pins over the slew limit after the swaps
   ECO VT: 81 cells swapped to SLVT, 0 swaps undone for hold
   ECO VT after the swaps
   worst slack max 9.28
   worst slack min 5.90

Hold lost 3.5 ps in the full route (from the repair's +9.42 ps), against 1.7 ps in run 14.

Times: clock step 1 min, repair step 3 min, route step 1 h 58 min with its extraction,
threshold-voltage step, final report and GDS 8 min: the ECO ran from 00:04 to 02:15 (2 h 11 min).

The project's checks in ``make signoff``
----------------------------------------

``make scan-shift``: ``SCAN SHIFT PASS: 17 chains, 15054 scan flops, 1191 cycles``.
``make reports``: 110,547 standard cells counted (14,595.5 um2), 51.2% of the core with the
macros, 10.8% SLVT cells (11,150 of 103,418 logic cells and buffers); clock insertion of ``clk``
at SS 332.9 to 458.9 ps over the flip-flops, mean 407.1 ps, port registers from -44.3 to
+30.4 ps about the mean (none outside the 50 ps window); at FF mean 250.9 ps, port registers
-27.5 to +22.2 ps. Per-bank slack at SS: crossbar to bank +196.6 ps or more, read to accumulate
+119.2 ps or more. ``make pin-order-check``: ``PIN ORDER CHECK PASS``. ``make latency``:
``LATENCY PASS``, 3 to 7 cycles at the direct banks and 4 to 8 at the overflow banks. ``make
reset-xsim``: four passes.

Sign-off
--------

``signoff run signoff/gbu.toml --record --out build/signoff/full -j 8`` (signoff 1.6d, from
``make signoff``, 23 min)::

   PASS  electrical   13 of 13 items passed, 341 s
   PASS  slack        39 of 39 items passed, 342 s
   PASS  power        4 of 4 items passed, 868 s
   PASS  ir           2 of 2 items passed, 1101 s
   PASS  clocks       16 of 16 items passed, 1101 s
   PASS  routing      6 of 6 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 1382 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbu: 29 passed; not applicable: frozen, antenna, levels, faults, record

(an excerpt; every check passed). ``make signoff`` took 2 h 39 min, from 00:04 to 02:43,
without the base flow (run 14's took 2 h 42 min of its 5 h 15 min).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 14
     - Run 15
   * - Setup, SS / TT / FF
     - -10.7 / +68.9 / +115.5 ps
     - +8.1 / +84.6 / +126.6 ps, each at ``tuple_key[4]`` to ``u_admit.lane_above[0]``
   * - Output ``tuple_ready``, SS
     - +8.3 ps
     - +10.8 ps
   * - Hold, FF / TT / SS
     - +7.7 / +15.4 / +24.9 ps
     - +5.9 / +12.9 / +20.4 ps, each at ``u_drain.read_source[4]`` to a sampler bucket's scan input
   * - Port-register skew, SS / TT / FF
     - 43.8 / 33.0 / 27.5 ps
     - 44.3 / 33.2 / 27.5 ps, none of 617 over 50 ps
   * - Clock slew at the registers, TT
     - 88.4 ps at ``u_drain.read_source[3]``
     - 43.5 ps (``g_overflow[1].u_overflow_bank.acc_sum[53]``), none over 60 ps
   * - Slew, worst pin
     - 330.5 ps at FF, 10 pins over
     - 318.2 ps at SS (``g_overflow[1].u_overflow_bank.u_sram_key.u_write_gate.u_icg/GCLK``), 297.9 ps at FF; none over 320 ps
   * - Static IR drop, VDD / VSS
     - 1.38% / 1.10%
     - 1.37% / 1.09%
   * - Power on the workload, TT
     - 98.8 mW
     - 98.7 mW
   * - Cell area (sign-off's figure), wire length
     - 14,446 um2, 819,486 um
     - 14,429 um2, 819,490 um

The margins are small: 8.1 ps of setup at SS on an input path whose cells are all SLVT, 5.9 ps
of hold at FF, 1.8 ps of slew at SS on one clock gate's output to its register file's clock
pin (the gate, an ICGx1, is not sized by the ECO, which changes clock nets only at flip-flops),
and 5.7 ps of port-register window at SS.

``runs/signoff.csv`` now holds this run's figures (written by ``--record``).

Hand-off views and reports
--------------------------

After ``make signoff``, in the same folder: ``make views views-check timing-reports ir-report
bank-table pin-order image`` (02:48 to 03:05). ``make views-check`` read each view back, 8 of 8
(``PASS`` for the netlist with each mode's constraints, the Liberty model of each corner, the
LEF, the database and the GDS). Excerpt of ``readback.log``::

   gbu.v: top gbu linked with the kit's slow Liberty, 676 ports (461 in, 215 out), 104867 instances
   gbu.spef: 105343 nets, every loaded net annotated; 1373 drivers without a load have no parasitics

The abstract LEF has 10 ``VDD`` and 11 ``VSS`` straps on M9, as run 14's.

``make timing-reports`` (``timing_summary.txt``; one session a mode and corner)::

   func   slow      setup WS     8.1 ps  TNS       0.0 ps      0 failing  hold WS    20.4 ps  TNS       0.0 ps      0 failing
   func   fast      setup WS   126.6 ps  TNS       0.0 ps      0 failing  hold WS     5.9 ps  TNS       0.0 ps      0 failing
   func   typical   setup WS    84.6 ps  TNS       0.0 ps      0 failing  hold WS    12.9 ps  TNS       0.0 ps      0 failing
   shift  slow      setup WS   224.2 ps  TNS       0.0 ps      0 failing  hold WS    26.4 ps  TNS       0.0 ps      0 failing
   shift  fast      setup WS   590.4 ps  TNS       0.0 ps      0 failing  hold WS    10.3 ps  TNS       0.0 ps      0 failing
   shift  typical   setup WS   458.6 ps  TNS       0.0 ps      0 failing  hold WS    15.4 ps  TNS       0.0 ps      0 failing

The functional figures equal sign-off's. In the shift mode sign-off has the functional mode's
worst hold (5.9 ps at FF, the same path, ``u_drain.read_source[4]`` to a sampler register's
scan input) where this report has 10.3 ps. A session on this layout at FF with
``constraints/gbu_shift.sdc`` (SPEF read first) shows why: that path's hold slack is infinite
there, and 12,467 of the 15,084 register clock pins have no clock arrival at all. In the shift
mode ``scan_en`` holds every clock gate's test enable at 1, and OpenSTA passes no clock edge
through an ICG whose enable is held at 1, so the registers behind the gates go untimed in this
report. With ``scan_en`` held at 0 instead in the same session, every register clock pin has a
clock and the worst hold is 5.9 ps, as in sign-off. Sign-off times them. So the shift-mode
figures of ``make timing-reports`` cover only the ungated registers.

``make ir-report`` (psm on the sign-off feed points, cells at the timer's default activity)::

   VDD typical  worst drop  22.10 mV  3.15% of 0.700 V; worst pin 22.06 mV at (219.154, 19.104) um on M1, g_overflow[1].u_overflow_bank.u_sram_count.u_macro/VDD
   VSS typical  worst drop  16.70 mV  2.38% of 0.700 V; worst pin 16.68 mV at (65.988, 37.800) um on M1, place13984/VSS

Sign-off's ir check on the workload's activity gives 1.37% on VDD (9.62 mV at
``clkbuf_leaf_51_clk``, 66.15, 33.75 um) and 1.09% on VSS, which is the figure judged against the
2.5% limit.

``make pin-order`` wrote the committed ``doc/pin_order_west.csv`` again unchanged; ``make
bank-table`` wrote ``doc/bank_figures.rst`` and ``make image`` the layout picture, both
committed from this run. These views come from a layout that passed sign-off, but not from a
release run (which starts from an empty folder on the release commit).

The release bars on this layout
-------------------------------

In the same folder, after the hand-off: ``signoff run signoff/gbu.toml --release --out
build/signoff/release -j 6`` (02:49 to 03:18), as a trial of the release bars on this layout,
not as the release::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gbu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the figures of this run's ``--record`` with the layout.
