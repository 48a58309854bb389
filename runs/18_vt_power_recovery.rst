Power recovery by threshold voltage on run 16's layout
=====================================================

Run 16's routed layout (release 1.0, ``build/gbu/results/asap7/gbu/eco/6_final.odb`` with its
``6_final.spef``) taken through the new step ``flow/eco_power.tcl`` on a copy, at four threads,
outside ``make eco``. The goal for release 1.1 was standard-cell power on the workload at TT 10%
below run 16's 23.21 mW, so at most 20.9 mW, with every timing and electrical target still met.
The goal is not reached. The step saves 0.14 mW, and no threshold-voltage swap on this layout
can reach the goal (see the bound below).

Where the power is
------------------

Power was measured as sign-off measures it, with OpenSTA in openroad on the kit's TT Liberty for
RVT, LVT and SLVT, sign-off's copy of the register-file view, sign-off's TT SPEF of run 16, its
port loads and drivers, and the per-pin activity of the workload run
(``build/signoff/full/activity/activity.tcl``). ``report_power`` gives 43.74 mW in all, the
Liberty part of sign-off's 98.74 mW (the rest is the specification's 2.5 mW for each of the 22
register files). The register files were separated by summing ``sta::instance_power`` over
the 22 ``fakeregfile_128x64`` instances (20.53 mW, equal to the report's Macro group), which
leaves 23.21 mW for the standard cells, as in sign-off's figures.

.. list-table:: SLVT cells of run 16's layout
   :header-rows: 1

   * - Cells
     - Count
     - Power at TT (mW)
     - Leakage at TT (mW)
     - Leakage at SS (mW)
   * - Clock buffers (BUFx12 1,688, BUFx8 356, BUFx4 1)
     - 2,045
     - 8.36
     - 0.109
     - 0.766
   * - Dummy loads of the clock tree (``clkload*``)
     - 906
     - 0.84
     - 0.021
     - 0.131
   * - Data cells (150 of them scan flip-flops)
     - 8,199
     - 1.51
     - 0.108
     - 0.647
   * - Fillers and decaps (no Liberty, so no power here)
     - 13,193
     -
     -
     -
   * - All standard cells, LVT included
     - 103,418 logic cells
     - 23.21
     - 0.364
     - 2.734

The SLVT logic cells are 11,150, 10.8% of the core's cells (``make report-vt``). SS leakage was
read with the SS Liberty (0.63 V, 100 C) on the same activity. Swapping every SLVT cell to its
LVT twin, the clock tree's included and timing not looked at, gives 21.13 mW (-9.0%). That is
the most any threshold-voltage swap on this layout can save, and it is short of the goal. The
clock tree is 9.2 mW of the 23.21 and holds 1.85 mW of those 2.08 mW.

Footprints
----------

Each SLVT cell's LEF macro equals its LVT twin's once the implant layer names (SLVTN, SLVTP
against LVTN, LVTP) are made equal, for 212 of 212 macros of the kit's two LEFs compared as text.
The step compares the twins again in the database before it swaps (size, pin names, types and
shapes, obstructions except implant layers), and stops on a difference (FLW-0884). On the kit
that comparison finds 212 of 212 equal, and it tells apart BUFx4f and BUFx5, which have the same
width but other pins. The deck's only rule on these layers (VT.AUX.2) forbids overlapping
threshold-voltage layers, and a swap keeps each cell's outline.

The step
--------

``flow/eco_power.tcl`` loads both corners as ``flow/eco_vt.tcl`` does, reads the SPEF for each
corner before the functional constraints, and swaps every SLVT data cell whose worst setup
slack is at least the setup guard. It then undoes swaps until every endpoint keeps a setup slack
of at least the smaller of its own slack before and the setup guard (15 ps), a hold slack of at
least the smaller of its slack before and the hold guard (10 ps), and no pin comes within the
slew margin (25 ps) of the 320 ps limit unless it already was. Cells on a clock net (buffers,
dummy loads, flip-flops) and cells that the functional mode leaves untimed keep SLVT. It ran
through the flow's ``run`` target on a copy of run 16's database as ``5_eco_vt.odb`` (``make -f
$FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=eco17 NUM_CORES=4
ECO_POWER_SETUP_GUARD=15 ECO_POWER_HOLD_GUARD=10 ECO_POWER_SLEW_MARGIN=25
ECO_POWER_SPEF=.../eco/6_final.spef run RUN_SCRIPT=flow/eco_power.tcl``). Its log::

   ECO POWER before: worst setup 9.28 ps at the slow corner (6 endpoints under 15 ps), worst hold 5.90 ps at the fast corner (35 under 10 ps), 0 pins over the slew limit, 0 over the load limit
   ECO POWER: 8049 SLVT data cells, 7988 swapped to LVT on setup slack
   ECO POWER check round 1: 2140 misses, 651 swaps undone
   ECO POWER check round 2: 521 misses, 1160 swaps undone
   ...
   ECO POWER check round 10: 0 misses, 0 swaps undone
   ECO POWER: 5962 of 8049 SLVT data cells swapped to LVT, 2026 swaps undone; most swapped: AO221x1_ASAP7_75t_SL 1622 OR4x1_ASAP7_75t_SL 582 ...
   ECO POWER after: worst setup 9.29 ps at the slow corner (6 endpoints under 15 ps), worst hold 5.90 ps at the fast corner (35 under 10 ps), 0 pins over the slew limit, 0 over the load limit

It took 3 min 54 s at four threads, with a peak of 3.7 GB. Two earlier versions failed. The
first undid only part of a path's swaps on each miss and stopped after 30 rounds with one miss
left (FLW-0887). The second undid the whole path on a repeated miss and settled at 15 ps (6,472
cells swapped, -0.157 mW), but with a 25 ps guard it stopped on ten misses with no swapped cell
left on their paths (FLW-0886). The step now also takes back, on a repeated miss, the swapped
loads of the path's nets and the swapped drivers of its cells. That costs about 500 swaps at
15 ps and settles at every guard tried.

The step stops, rather than skipping, when it cannot read its inputs. It was seen to stop on a
guard left unset (FLW-0880), on a missing database (FLW-0881) and on a copy of the SPEF with one
net left out::

   [ERROR FLW-0882] Cannot read the parasitics: .../missing_net.spef leaves 1 loaded nets unannotated, such as u_csr.prdata\[4\]$_SDFFE_PP0P_/QN

The guards come from the data. With both corners in one session the step reads the worst setup
1.2 ps better than sign-off (9.28 against 8.06 ps, a port path whose budget counts from the mean
clock arrival) and the worst hold equal to it. LVT is about 1.2 times slower than SLVT at SS, so
the swaps eat into the slack of the paths they touch, and the guard keeps what the release had
near the limit. Every endpoint that had 15 ps keeps 15 ps (at least 13.8 ps in sign-off's reading), and
the six below 15 ps lose nothing. A guard of 10 ps swapped 6,119 cells and saved 0.150 mW, one of
25 ps swapped 5,665 and saved 0.131 mW. Since the guard moves the saving by 0.02 mW between 10
and 25 ps, the step keeps 15 ps, nearly twice the release's worst slack. The hold guard is the
flow's hold repair margin, and the slew margin is the one the threshold-voltage step uses.

.. list-table:: Run 16's layout before and after the step
   :header-rows: 1

   * - Figure
     - Run 16
     - After the step
   * - Standard-cell power, workload, TT
     - 23.21 mW
     - 23.07 mW (-0.14 mW, -0.6%)
   * - Standard-cell leakage, TT
     - 0.364 mW
     - 0.296 mW (-19%)
   * - Standard-cell leakage, SS
     - 2.734 mW
     - 2.359 mW (-14%)
   * - SLVT cells of the core
     - 11,150 (10.8%)
     - 5,188 (5.0%)
   * - Setup func SS / TT / FF
     - 8.1 / 84.6 / 126.6 ps
     - 8.1 / 84.6 / 126.6 ps
   * - Hold func FF / TT / SS
     - 5.9 / 12.9 / 20.4 ps
     - 5.9 / 12.9 / 20.4 ps
   * - Setup shift SS, hold shift FF
     - 224.2 ps, 5.9 ps
     - 224.2 ps, 5.9 ps
   * - Worst slew SS / TT / FF (limit 320 ps)
     - 318.2 / 280.8 / 297.9 ps, none over
     - 318.2 / 280.6 / 297.6 ps, none over
   * - Worst load against its limit, SS
     - 16.0 of 23.0 fF, none over
     - 16.0 of 23.0 fF, none over

Timing is ``make timing-reports`` (one session a mode and corner, as sign-off reads them) on the
swapped database with run 16's ``6_final.spef``. Slew and load were read one corner at a time
with ``report_check_types``. On run 16's layout both give sign-off's figures.

The clock tree
--------------

Swapping the clock tree's SLVT cells to LVT on the routed layout was judged on copies of run
16's database (``swapMaster``), with the same power, timing and clock reports
(``make report-clock-slow report-clock-fast``).

.. list-table:: Clock-tree swaps on run 16's layout
   :header-rows: 1

   * - Figure
     - Run 16
     - Dummy loads to LVT (906)
     - Whole tree to LVT (2,951)
   * - Standard-cell power, workload, TT
     - 23.21 mW
     - 22.93 mW (-0.29)
     - 21.37 mW (-1.84, -7.9%)
   * - Mean insertion at the flops, SS / FF
     - 407.1 / 250.9 ps
     - 407.0 / 250.8 ps
     - 468.1 / 268.6 ps
   * - Skew at the flops, SS / FF
     - 126.0 / 79.4 ps
     - 126.0 / 79.4 ps
     - 148.3 / 87.0 ps
   * - Port registers outside the 50 ps window, SS
     - 0 of 621 (worst -44.3 ps)
     - 0 (worst -44.3 ps)
     - 32 (worst -54.3 ps)
   * - Setup func SS
     - 8.1 ps
     - 8.3 ps
     - -22.5 ps, 70 endpoints
   * - Hold func FF / TT
     - 5.9 / 12.9 ps
     - 6.1 / 13.1 ps
     - 1.5 / 5.2 ps
   * - Clock slew at the flops, TT (limit 60 ps)
     - 43.5 ps
     - not read
     - 44.5 ps

Swapping the whole tree does not shift every clock alike. The register files hang off their
clock gates without buffers, so their clocks lose less than the flops', and the paths from flops
into the register files fail (the worst from ``g_overflow[0].u_overflow_bank.acc_valid`` into
``u_sram_sum``). The port registers leave their window too. The tree would have to be balanced
again with new buffers and routing. The dummy loads change nothing measurable in the tree (their
LVT input capacitance is about 3% lower) and save 0.29 mW. With the step's data swaps as well,
the layout reads 22.78 mW (-1.8%), setup 8.3 ps at SS and hold 6.1 ps at FF, with every mode and
corner met.

What was not checked
--------------------

- Sign-off was not run on any swapped layout, and no GDS was written. The figures above are the
  project's own reports and OpenSTA's power on sign-off's inputs.
- The step ran on a copy of run 16's final database with its final SPEF, not inside ``make eco``
  after ``flow/eco_vt.tcl`` on the route step's database, where it is meant to run. The make
  rule is not written.
- The step times the functional mode only, with both corners loaded. The shift mode and the TT
  corner were checked afterwards in the timing reports, not by the step.
- Fillers and decaps have no Liberty, so their leakage is in none of these figures. 13,193 of
  them are SLVT, and swapping them was not tried.
- Downsizing was not tried. In the kit only some clock inverters, decaps and clock gates have a
  smaller twin with the same footprint and pins, so downsizing needs placement and routing again,
  which on this design takes over two hours.
