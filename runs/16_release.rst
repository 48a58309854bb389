Release 1.0: the release commit built from an empty folder
===========================================================

A clean clone of commit 509ae77 (RTL of commit 8bfeb05, unchanged), with an empty build folder,
``make signoff`` at eight threads from 03:42:51 (UTC, 2026-12-26). The flow's inputs are those
of run 15 (commit a50c575); the commits between them changed only documents and records. Unlike
run 15, every stage ran here, from synthesis on.

A machine stop ended the run at 06:37, three minutes into the ECO's route step. ``make
signoff`` was started again in the same folder at 06:52:37. make's content stamps
(``build/gbu/stamps/*.sha``) found every stage up to the ECO's repair step finished with its
inputs unchanged, so the route step, which had not finished, ran again in full from the repair
step's database, and the rest followed. Nothing was copied into the folder from another run.

Times
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - From, to
     - Time
   * - Synthesis
     - 03:42:51, 03:44:46
     - 1 min 55 s
   * - Floorplan, macros, taps, power grid
     - to 03:46:43
     - 2 min
   * - Global placement, resizing, detailed placement
     - to 04:00:38
     - 14 min
   * - Clock tree and its repair
     - to 04:15:07
     - 14 min 27 s
   * - Global route and its repair
     - to 04:34:37
     - 19 min 28 s
   * - Detailed route (peak 37,330 MB)
     - to 06:23:05
     - 1 h 48 min 27 s
   * - Fill, final report, GDS
     - to 06:30:28
     - 7 min
   * - ECO clock and repair steps
     - to 06:34:21
     - 4 min
   * - ECO route step, first start (ended by the machine stop in pin access)
     - 06:34:21, 06:37
     - 3 min, lost
   * - ECO route step, again in full (detailed route 1 h 48 min 50 s, peak 35,831 MB)
     - 06:52:37, 08:48:51
     - 1 h 56 min
   * - ECO threshold-voltage step, final report, GDS
     - to 08:58:14
     - 9 min 23 s
   * - The project's checks and ``signoff run --record``
     - to 09:29:15
     - 31 min

Without the stop the run would have taken 5 h 28 min: base flow 2 h 47 min 37 s, ECO 2 h 9 min,
checks and sign-off 31 min (run 14, the last run from an empty folder: 5 h 15 min).

What the run repeated
---------------------

The base flow's global route logged run 14's figures line for line (hold buffers 300 then 8,
1,521 setup endpoints, 780 cells resized), and its detailed route gave run 14's violation counts
by iteration (39,479, 6,372, 4,846, 195, 12, 0). The ECO's clock and repair steps logged run
15's lines (one clock buffer at ``u_drain.read_source[3]``, six nets split, 173 hold buffers, 181
cells changed, 3,880 nets), and the ECO's route log equals run 15's line for line apart from
times and memory (violations by iteration 39,365, 6,105, 4,975, 196, 13, 1, 1, 0; ``worst slack
max -6.35``, ``worst slack min 5.90`` after the route).

The final layout is run 15's. Compared file by file with run 15's build folder:

- final netlist (``6_final.v``) and SDC (``6_final.sdc``): byte for byte equal;
- SPEF (``6_final.spef``): equal apart from its ``*DATE`` line;
- GDS (``6_final.gds``): its 16,543,958 records equal apart from the dates in the library and
  structure headers (BGNLIB, BGNSTR), read by a record-by-record comparison outside the flow;
- ``make reports`` (utilization, Vt mix, clock insertion at both corners, per-bank slack),
  ``make timing-reports`` and ``make ir-report``: every report equal to run 15's;
- the 14 figures of ``signoff run --record``: ``runs/signoff.csv`` was written again with the
  same content.

So every figure of run 15's record (``15_eco_signoff.rst``) holds for this run. The figures are
repeated below from this run's own logs.

The project's checks in ``make signoff``
----------------------------------------

``make scan-shift``: ``SCAN SHIFT PASS: 17 chains, 15054 scan flops, 1191 cycles``. ``make
reports``: 110,547 standard cells, 51.2% of the core with the macros, 10.8% SLVT cells; clock
insertion of ``clk`` at SS mean 407.1 ps, port registers -44.3 to +30.4 ps about the mean; at FF
mean 250.9 ps, port registers -27.5 to +22.2 ps. Per-bank slack at SS: crossbar to bank
+196.6 ps or more, read to accumulate +119.2 ps or more. ``make pin-order-check``: ``PIN ORDER
CHECK PASS``. ``make latency``: ``LATENCY PASS``, 3 to 7 cycles at the direct banks and 4 to 8 at
the overflow banks. ``make reset-xsim``: four passes.

Sign-off
--------

``signoff run signoff/gbu.toml --record --out build/signoff/full -j 8`` (signoff 1.6d, from
``make signoff``, 09:03 to 09:29)::

   PASS  electrical   13 of 13 items passed, 326 s
   PASS  slack        39 of 39 items passed, 329 s
   PASS  corners      11 of 11 items passed, 329 s
   PASS  power        4 of 4 items passed, 748 s
   PASS  routing      6 of 6 items passed, 931 s
   PASS  clocks       16 of 16 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1560 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_tuples_per_cycle=3.59 synth_cells=95246 die_area_um2=42377 core_area_um2=40609 cell_area_um2=14429 wire_length_um=8.1949e+05 power_mw=98.739 period_ns=1 setup_slack_ns=0.008058 hold_slack_ns=0.005898 timed_endpoints=64582 exceptions=16 excepted_endpoints=1276 max_delays_ns=1
   SIGNOFF PASS gbu: 29 passed; not applicable: frozen, antenna, levels, faults, record

(an excerpt; every check passed, the 21 not shown among them). As in run 15: setup +8.1 ps at
SS (``tuple_key[4]`` to ``u_admit.lane_above[0]``), +84.6 ps at TT, +126.6 ps at FF;
``tuple_ready`` +10.8 ps; hold +5.9 ps at FF, +12.9 ps at TT, +20.4 ps at SS; port-register skew
44.3, 33.2 and 27.5 ps at SS, TT and FF; clock slew 43.5 ps at TT at worst; worst slew 318.2 ps
at SS; static IR drop 1.37% on VDD and 1.09% on VSS; 98.7 mW at TT on the workload. The DRC
deck ran on 88 of the die's 437 windows.

Hand-off views and reports
--------------------------

Then, in the same folder: ``make views views-check timing-reports ir-report bank-table
pin-order image BANK_TABLE_RUN='run 16'`` (09:29 to 09:48). ``make views-check`` read each view
back, 8 of 8; its ``readback.log`` equals run 15's line for line. ``make timing-reports``::

   func   slow      setup WS     8.1 ps  TNS       0.0 ps      0 failing  hold WS    20.4 ps  TNS       0.0 ps      0 failing
   func   fast      setup WS   126.6 ps  TNS       0.0 ps      0 failing  hold WS     5.9 ps  TNS       0.0 ps      0 failing
   func   typical   setup WS    84.6 ps  TNS       0.0 ps      0 failing  hold WS    12.9 ps  TNS       0.0 ps      0 failing
   shift  slow      setup WS   224.2 ps  TNS       0.0 ps      0 failing  hold WS    26.4 ps  TNS       0.0 ps      0 failing
   shift  fast      setup WS   590.4 ps  TNS       0.0 ps      0 failing  hold WS    10.3 ps  TNS       0.0 ps      0 failing
   shift  typical   setup WS   458.6 ps  TNS       0.0 ps      0 failing  hold WS    15.4 ps  TNS       0.0 ps      0 failing

The shift-mode rows cover only the registers outside the clock gates, as run 15's record
says: the shift SDC holds ``scan_en`` at 1, and with it the SE pin of all 206 clock gates,
through which OpenSTA then passes no clock edge.

After the release, ``flow/timing_report.tcl`` was changed to hold those SE pins at 0 in its own
session (the gates' clock arcs do not depend on SE) and to stop when a scan input has no hold
check while ``scan_en`` is held at 1. ``make timing-reports`` of that commit, in a clone whose
final database and SPEF were links to this run's, gave::

   func   slow      setup WS     8.1 ps  TNS       0.0 ps      0 failing  hold WS    20.4 ps  TNS       0.0 ps      0 failing
   func   fast      setup WS   126.6 ps  TNS       0.0 ps      0 failing  hold WS     5.9 ps  TNS       0.0 ps      0 failing
   func   typical   setup WS    84.6 ps  TNS       0.0 ps      0 failing  hold WS    12.9 ps  TNS       0.0 ps      0 failing
   shift  slow      setup WS   224.2 ps  TNS       0.0 ps      0 failing  hold WS    20.4 ps  TNS       0.0 ps      0 failing
   shift  fast      setup WS   590.4 ps  TNS       0.0 ps      0 failing  hold WS     5.9 ps  TNS       0.0 ps      0 failing
   shift  typical   setup WS   458.6 ps  TNS       0.0 ps      0 failing  hold WS    12.9 ps  TNS       0.0 ps      0 failing

Every figure now equals sign-off's, the shift mode's too (hold 5.898, 12.857 and 20.401 ps at
FF, TT and SS in sign-off's report). With the change turned off (``TIMING_KEEP_GATE_ENABLES=1``)
the shift session at FF stops::

   [ERROR FLW-0969] Mode shift at the fast corner: 12584 of 15054 scan inputs have no hold check although scan_en is held at 1 (clock gates whose SE the mode holds at 1: 206, left as the SDC holds them).

The worst setup and the worst hold path of each mode and corner from those reports, with each
report's summary, are in ``16_timing_excerpt.txt`` (``make timing-excerpt``,
``scripts/timing_excerpt.py``, also added after the release commit). ``make ir-report``::

   VDD typical  worst drop  22.10 mV  3.15% of 0.700 V; worst pin 22.06 mV at (219.154, 19.104) um on M1, g_overflow[1].u_overflow_bank.u_sram_count.u_macro/VDD
   VSS typical  worst drop  16.70 mV  2.38% of 0.700 V; worst pin 16.68 mV at (65.988, 37.800) um on M1, place13984/VSS

``make pin-order`` wrote ``doc/pin_order_west.csv`` again unchanged. ``make bank-table`` wrote
``doc/bank_figures.rst``, which differs from run 15's only in the run it names, and ``make
image`` the layout picture, whose pixels equal run 15's (the file's metadata differ); both are
committed from this run.

The release run
---------------

In the same folder, after the hand-off: ``signoff run signoff/gbu.toml --release --out
build/signoff/release -j 6``::

   PASS  slack        39 of 39 items passed, 383 s
   PASS  clocks       16 of 16 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 2001 s
   PASS  mutants      2 of 2 items passed, 2015 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_tuples_per_cycle=3.59 synth_cells=95246 die_area_um2=42377 core_area_um2=40609 cell_area_um2=14429 wire_length_um=8.1949e+05 power_mw=98.739 period_ns=1 setup_slack_ns=0.008058 hold_slack_ns=0.005898 timed_endpoints=64582 exceptions=16 excepted_endpoints=1276 max_delays_ns=1
   SIGNOFF PASS gbu: 30 passed; not applicable: frozen, antenna, levels, faults

(an excerpt; every check passed), from 09:48:53 to 10:22:32. The record check compared the
figures that this run's ``--record`` wrote with the layout, 16 of 16.

The clone's tree then differed from commit 509ae77 only in the two files that the hand-off
writes, ``doc/bank_figures.rst`` and ``runs/gbu_layout.png`` (above); ``runs/signoff.csv`` was
unchanged.
