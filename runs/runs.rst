Runs
====

Every run is at full size, slow corner for setup and fast corner for hold, with placement
parasitics and ideal clocks unless the stage says otherwise. Hold is the number of failing hold
endpoints before the clock tree for runs 02 to 05, and the worst hold slack at the fast corner
from run 06 on. Overflow is the global-route overflow where a global route was made. DRC is the
detailed router's violation count and sign-off's DRC deck count, on a routed run. Figures of a
routed run are sign-off's, on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Record
   * - 01
     - 33795bd
     - synthesis
     -
     -
     -
     -
     -
     - 11,750
     - ``01_trial_synthesis.rst``
   * - 02
     - 33795bd
     - detailed placement, global route
     - -293.6
     - -8,536
     - 6
     - 0
     -
     - 13,480
     - ``02_first_placement.rst``
   * - 03a
     - admission groups (not committed alone)
     - detailed placement
     - -158.0
     - -57,299
     - not read
     -
     -
     - not read
     - ``03_admission_and_abc.rst``
   * - 03b
     - admission groups, ``ABC_AREA = 1``
     - detailed placement, global route
     - -107.3
     - -12,796
     - 4
     - 0
     -
     - 13,420
     - ``03_admission_and_abc.rst``
   * - 03c
     - 07544d6
     - detailed placement
     - -149.4
     - -3,362
     - 2
     -
     -
     - 13,621
     - ``03_admission_and_abc.rst``
   * - 04
     - f8a01ae
     - detailed placement
     - -102.0
     - -2,154
     - 2
     -
     -
     - 13,643
     - ``04_input_buffers_and_pins.rst``
   * - 05
     - 8bfeb05
     - detailed placement
     - +0.4
     - 0
     - not read
     -
     -
     - 13,373
     - ``05_admission_registers.rst``
   * - 06
     - 8bfeb05
     - GDS, full sign-off run
     - -35.2
     - -607
     - -13.7 ps
     - 0
     - 0, 0
     - 15,272
     - ``06_first_full_pass.rst``
   * - 07
     - 8bfeb05
     - ECO on run 06, full route, full sign-off run
     - -28.6
     - -771
     - +12.4 ps
     - not read
     - 0, 29,316 (patches lost)
     - 15,130 (sign-off's figure)
     - ``07_eco.rst``
   * - 08
     - 8bfeb05
     - ECO on run 06: clock and repair steps; detailed route stopped in iteration 2 (DRT-1231)
     - +2.6 (resizer's estimate)
     - 0 (resizer's estimate)
     - +15.0 ps (resizer's estimate)
     - not read
     - 1,456 after iteration 1
     - not read
     - ``08_eco_incremental.rst``
   * - 09
     - 8bfeb05
     - rebuild of run 06 from a clean checkout of 409b0a1, GDS, full sign-off run
     - -35.2
     - -607
     - -13.7 ps
     - 0
     - 0, 0
     - 15,272
     - ``09_clean_rebuild.rst``
   * - 10
     - 8bfeb05
     - correlation of run 06 (global route against extracted); trial of a new clock step on run 06's placement through the tree and global route's setup repair, stopped in hold repair (out of memory)
     - -8.2 (global route, the flow's estimate)
     - -17.1 (the flow's estimate)
     - -17.3 ps during repair
     - not read
     -
     - not read
     - ``10_correlation_and_clock_tree.rst``
   * - 11
     - 8bfeb05
     - ECO on run 06: full route and threshold-voltage step, GDS, full sign-off run (SIGNOFF PASS)
     - +9.5
     - 0
     - +6.4 ps
     - not read
     - 0, 0 (88 of 437 windows)
     - 15,131 (sign-off's figure)
     - ``11_eco_route_and_vt.rst``
   * - 12
     - 8bfeb05
     - clean checkout of 67d7857 with the clock step of run 10 in the flow; clock stage four times (hold), global route, detailed route, final report; ECO under way when this row was written
     - -16.9 (extracted, the flow's constraints)
     - -26.7 (the same)
     - -11.2 ps (the same)
     - 0 (global route)
     - 0 (router)
     - 14,582 (the flow's figure at global route)
     - ``12_main_flow_closure.rst``
   * - 13
     - 8bfeb05
     - ECO of run 12's layout with hold buffers to 10 ps and a full route; stopped by the machine's shut-down in the route's third iteration
     - -16.9 (the ECO's estimate before the route)
     - -26.7 (the same)
     - +9.4 ps (the ECO's estimate before the route)
     - not read
     - 5,592 (router, after two iterations)
     - not read
     - ``13_eco_full_route.rst``
   * - 14
     - 8bfeb05
     - clean checkout of 01c7b07: ``make signoff`` in full (base flow, ECO with a full route, threshold-voltage step, the project's checks, sign-off): SIGNOFF FAIL on setup, clock slew and slew
     - -10.7
     - -24.6
     - +7.7 ps
     - 0 (global route)
     - 0, 0 (88 of 437 windows)
     - 14,446 (sign-off's figure)
     - ``14_clean_signoff.rst``
   * - 15
     - 8bfeb05
     - clean checkout of a50c575, ``make signoff`` with the base stages taken from run 14's build by their content stamps: ECO with the SPEF read before the constraints, a clock buffer for one flip-flop and six nets split, full route, threshold-voltage step, the project's checks, sign-off: SIGNOFF PASS
     - +8.1
     - 0
     - +5.9 ps
     - 0 (global route, run 14's)
     - 0, 0 (88 of 437 windows)
     - 14,429 (sign-off's figure)
     - ``15_eco_signoff.rst``
   * - 16
     - 8bfeb05
     - release 1.0: clean checkout of 509ae77, ``make signoff`` from an empty folder (resumed at the ECO's route step after a machine stop), ``make views`` and the hand-off reports, ``signoff run --release``: SIGNOFF PASS, the same layout as run 15
     - +8.1
     - 0
     - +5.9 ps
     - 0 (global route)
     - 0, 0 (88 of 437 windows)
     - 14,429 (sign-off's figure)
     - ``16_release.rst``, ``16_power_breakdown.rst``
   * - 17
     - 8bfeb05
     - release 1.0.1: run 16's folder moved to commit 61e79ba (stamps equal, no stage ran), ``make views``, ``make views-check`` (12 of 12), the hand-off reports, ``signoff run --release``: SIGNOFF PASS on run 16's layout
     - +8.1
     - 0
     - +5.9 ps
     - 0 (global route, run 16's)
     - 0, 0 (88 of 437 windows)
     - 14,429 (sign-off's figure)
     - ``17_release.rst``, ``17_handoff_sdc.txt``, ``17_ir_report.txt``
   * - 18
     - 8bfeb05
     - experiments on run 16's routed layout for release 1.1: the ECO power step (SLVT data cells to LVT where timing allows), the clock tree's cells to LVT, and an ECO route of the changed nets only (not finished)
     - +8.1
     - 0
     - +5.9 ps
     -
     -
     - 14,429 (run 16's)
     - ``18_vt_power_recovery.rst``, ``18_eco_incremental_route.rst``
   * - 19
     - 2769ca9 (trials 2, 3); 8bfeb05 (trial 1)
     - release 1.1 trials to global route: centred grid, clock root buffer, ``scan_in`` hold; clock-tree variants after the tree; the new clock gates
     - -1.44 (trial 3, flow's)
     - not read
     - not read
     - 0 (global route)
     -
     - not read
     - ``19_release_1_1_trials.rst``
   * - 20
     - b1c8d74
     - release 1.1: clean checkout of f8da689 (ECO threshold-voltage step of 37801c9), ``make signoff`` from an empty folder; SIGNOFF FAIL (ir, slack, clocks, electrical); standard cells 16.42 mW on the workload
     - -21.4
     - -123.4
     - -5.7 ps
     - 0 (global route)
     - 0 (router), 0 (deck, 88 windows)
     - 14,299
     - ``20_release_1_1.rst``, ``20_power_breakdown.rst``
   * - 21
     - b1c8d74
     - the ECO again on run 20's base layout, with the late port registers taken earlier, hold buffers out of the paths that then miss setup, wire-bound nets split, and feed points on each net's crossings (commit 0443dee); ECO route and threshold-voltage step done, then the ECO power step stopped (FLW-0886), so no sign-off
     - -21.6 (flow's, after the threshold-voltage step)
     - not read
     - -4.1 ps (flow's, after the route)
     -
     - 0 (router)
     - not read
     - ``21_eco_rerun.rst``
   * - 22
     - b1c8d74
     - the ECO a third time on run 20's base layout (commit c0b49fe): late port registers on nearby earlier taps, clock-slew pins read before any change, the wire rule on buffers' nets only, post-route hold swap of a launch clock buffer, power-step tolerance; SIGNOFF PASS; standard cells 16.46 mW on the workload
     - +0.46
     - 0
     - +0.76 ps
     - 0 (global route, run 20)
     - 0 (router), 0 (deck, 88 windows)
     - 14,300
     - ``22_eco_third_attempt.rst``
   * - 23
     - 2794b60
     - release 1.1 with the RTL repairs: clean clone of 2794b60, ``make signoff`` from an empty folder, moved to b42c098 (port reset synchronizers placed at their ports) after its first clock tree; ended with the session in the base detailed route's iteration 2, folder lost
     - -9.53 (global route)
     - -11.3 (global route)
     - -11.61 ps (global route)
     - 0 (global route)
     - 6,406 after iteration 1 (router)
     - 14,580 (global route, design area less the macros)
     - ``23_rtl_repairs.rst``
   * - 24
     - cb14fbd
     - the same layout inputs as run 23, clean clone of cb14fbd, ``make signoff`` from an empty folder; base layout routed (final report: setup -25.24 ps, hold -21.84 ps), ended with the session in the ECO's route step, folder lost; the result port's synchronizer 64.5 ps late against the port-register window
     - -9.53 (global route)
     - -11.3 (global route)
     - -11.61 ps (global route)
     - 0 (global route)
     - 0 (router, base layout)
     - 14,580 (global route, design area less the macros)
     - ``24_clean_rebuild.rst``
   * - 25
     - 8c65b10
     - run 24's layout inputs to global placement, stopped there: this machine's pace and the ungated registers near each port's driver
     -
     -
     -
     -
     -
     -
     - ``25_placement_probe.rst``
   * - 26
     - 67383aa
     - the new layout: 32-bit vote counts, result synchronizer at the nearest register of its clock; clean clone, ``make signoff`` from an empty folder; ECO routed; SIGNOFF FAIL on electrical (slew 330.8 ps at an ECO split buffer's input), slack (hold -6.2 ps, 4 scan links; setup met) and clocks (port-register skew 62.9 ps at one register after its clock-slew buffer), 26 passed; two late port registers from the clock tree cost setup until the ECO's taps
     - -64.03 (base final report)
     -
     - -19.67 ps (base final report)
     - 0 (global route)
     - 0 (router, base layout)
     -
     - ``26_new_layout.rst``
   * - 27
     - d27bea5, 3e2d48b
     - run 26's base layout with the ECO mended (net split at a non-buffer driver, port register behind a slew buffer judged again, hold to 25 ps between free and gated clock branches, a later capture clock for a setup miss with no data cell left to swap); ECO routed clean; SIGNOFF PASS (29 passed)
     - +4.97
     -
     - +8.12 ps
     -
     - 0 (router, ECO); 0 (deck)
     - 14,542
     - ``27_eco_rerun.rst``
