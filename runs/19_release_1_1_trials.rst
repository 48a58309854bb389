Release 1.1 trials: power grid, clock root, clock tree and clock gates up to global route
=========================================================================================

Each trial is a clone of main with an empty build folder of its own, run with ``make
build/gbu/grt.done`` (or ``cts.done``) at eight threads for trial 1 and trial 2 and four or six
for the others, while other runs shared the machine. Variants of the clock tree started from
trial 1's placement, whose content stamps let make run only the clock stage. Figures are the
flow's own, with placement or global-route parasitics, slow corner for setup and fast for hold.
Power on the workload was estimated after the tree in a session of our own: TT Liberty,
placement parasitics, ``constraints/gbu_func.sdc`` and the toggle rates of run 16's sign-off
(``activity/activity.tcl``); cells that run 16 did not have take the timer's propagated rates.

Trial 1: grid, clock root and scan inputs
------------------------------------------

The M8 and M9 mesh centred on the core (ten VDD and ten VSS straps on M9, 50 feed points a net),
a BUFx12 at the ``clk`` pin ahead of both branches of the tree, and ``scan_in`` taken 10 ps
early for hold after the tree. Synthesis gave the same netlist as run 16 (95,268 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Trial 1
   * - Latest flip-flop insertion of ``clk`` after the tree (SS)
     - 511.2 ps
     - 492.4 ps
   * - Worst setup / hold after the tree's repair
     - +10.1 / -26.2 ps
     - +7.8 / -25.9 ps
   * - Setup endpoints at global route's repair
     - 1,521
     - 1,042
   * - Worst setup after global route (``5_global_route.rpt``)
     - -0.44 ps
     - -0.19 ps
   * - Cells swapped to SLVT by global route's repair
     - 510
     - 1,062
   * - Global-route overflow
     - 0
     - 0

The input path of the worst setup starts at ``tuple_key[4]``: its budget counts from the mean
arrival, which the reference register (on a gated branch) takes at 441 ps, while the capture
register ``u_admit.lane_above[0]`` on the free branch takes its clock at 406 ps.

Clock tree variants on trial 1's placement
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest insertion, SS
     - Setup / hold after the tree's repair
     - Standard-cell power on the workload, TT
   * - Trial 1 (SLVT tree, 1,371 dummy loads)
     - 492.4 ps
     - +7.8 / -25.9 ps
     - 22.99 mW (clock 9.50)
   * - b: no dummy loads
     - 471.6 ps
     - +16.9 / -44.2 ps
     - 21.85 mW (clock 8.31)
   * - c: b, and the 1,652 leaf buffers swapped to LVT after the tree
     - 481.7 ps
     - -3.3 / -3.0 ps
     - 20.53 mW (clock 7.12)
   * - d: b, and LVT BUFx12 as the tree builder's sink buffer
     - 496.4 ps
     - +12.8 / -31.2 ps
     - 20.74 mW (clock 7.22)

Variant c was taken to global route, where its repair stopped at -14.4 ps at
``u_admit.lane_above[0]``. The swap after the tree delays the gated branches, which hold most of
the flip-flops and so the mean arrival, more than the free branch: the reference register's
clock moved from 441.2 to 460.7 ps and the capture register's from 406.0 to 410.4 ps, so every
input path into the free branch lost about 15 ps. In variant d the tree builder places the LVT
leaves itself and balances the branches around them. Variant d is in the flow.

Trials 2 and 3: with the clock gates of the RTL
-----------------------------------------------

Trial 2 is main with the 39 new clock gates (commit 2769ca9, before the pair index went back to
the free clock) and variant b; trial 3 is the same placement with variant d.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 2 (b)
     - Trial 3 (d)
   * - Enable slack left by the useful skew (level 3)
     - -155.4 ps
     - -179.5 ps
   * - Worst setup / hold after the tree's repair
     - +13.6 / -29.2 ps
     - +10.4 / -31.9 ps
   * - Worst setup after global route's repair
     - +2.0 ps in the repair, 0.00 in the report
     - +2.7 ps in the repair, -1.44 ps in the report
   * - Cells swapped to SLVT by global route's repair
     - 1,401
     - 1,412
   * - Global-route overflow
     - 0
     - 0

The useful skew's enable slack is worse with the gates, because in that RTL the overflow banks'
pair index sat behind the new probe gate and could not be clocked earlier than its output; the
pair index is back on the free clock for the full run. Global route's repair came within 1.5 ps of setup in both, with no overflow.

Not checked: no trial was routed, extracted or signed off, and no power figure here comes from
sign-off. The power estimates after the tree leave out global route's repair buffers and the
ECO.
