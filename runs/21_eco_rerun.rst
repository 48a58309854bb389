Run 21: the ECO again on run 20's base layout
=============================================

A clone of main at commit 0443dee, with run 20's ``build/gbu`` copied in, ``make signoff`` at
eight threads. The base stages' content stamps came out equal to run 20's, so only the ECO, the
project's checks and sign-off run again. The flow is deterministic at a fixed thread count (run
16 repeated run 15's layout byte for byte), so a clean checkout of the same commit rebuilds run
20's base layout and then this ECO.

What the ECO does differently from run 20 (``runs/20_release_1_1.rst``):

- The clock step takes each late port register on an SLVT clock buffer up to two buffers
  earlier, inside the window's early side.
- The repair step takes hold buffers out of each path that misses setup while its endpoint keeps
  10 ps of hold, and splits nets whose wire adds 180 ps or more to the driver's slew.
- The threshold-voltage step swaps clock gates within 25 ps of the slew limit to SLVT first.
- Sign-off's feed points sit on each net's M8 and M9 crossings.

Two attempts stopped in the repair step and were started again after a fix: the first when
``remove_buffers`` ran inside the global router's incremental session (GRT-0703), the second
when a second buffer came out in a new session (GRT-0703 again). The third, from 03:18:22, is
the run recorded here.

Clock and repair steps
----------------------

.. code-block:: text

   ECO clock: g_direct[7].u_direct_bank.busy$_SDFF_PP0_/CLK late +66.0 ps, SLVT driver, 1 buffers earlier: +9.2 ps
   ECO clock: u_ingress.c0_valid$_SDFF_PP0_/CLK late +71.1 ps, SLVT driver, 1 buffers earlier: +9.2 ps
   ECO clock: 0 buffers inserted, 0 drivers swapped, 7 levels moved up
   ECO clock slew: 24 registers over 55 ps buffered
   ECO before repair
   worst slack max -24.32
   worst slack min -27.59
   ECO unbuffer: u_ingress.c0_valid$_SDFF_PP0_/D setup -24.3 ps, estimated +19.8 ps with 2 hold buffers out, hold +54.1 ps
   worst slack max 1.00
   ECO split: net13812 (80 loads, 262.7 ps): 40 far loads to a BUFx24_ASAP7_75t_SL at (169.1, 70.7) um, now 138.6 ps
   ECO split: 6 nets within 50 ps of the slew limit or with 180 ps from their wire split
   Hold at the load pin: 116 buffers
   worst slack max 1.00
   worst slack min 7.88

No port register is left outside its window on the base parasitics. The ECO route started at
about 03:24 and routed every net again.

The route and the threshold-voltage step
----------------------------------------

The detailed route ended with no violation at about 05:58, 2 h 34 min after the start of the
step. Its own timing on the new parasitics (``5_eco_route.log``) left no slew miss, but setup
far worse than run 20's:

.. code-block:: text

   ECO after repair
   worst slack max -74.62
   worst slack min -4.12
   tns max -5418.3
   ECO VT: 44 clock gates within 25 ps of the slew limit swapped to SLVT
   ECO VT round 5: 15 cells swapped to SLVT, worst setup -21.63 ps
   ECO VT: 0 pins over the slew limit after the swaps

Every one of the worst endpoints is an enable of overflow bank 0's key gates, from its pair
index. The new rule for wire-bound nets split ``_048132_``, the INVx13 that drives 47 gates of
that bank's 32-way select (266.1 ps at its slowest load, 192 ps of it from the wire). Its
driver is not a buffer, so the far half went to a BUFx4, which takes 112.3 ps on the routed
layout, and a BUFx2 behind it 83.2 ps:

.. code-block:: text

   70.52  452.63 ^ g_overflow[0].u_overflow_bank.odd_index[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
   24.06  528.39 v _116296_/Y (INVx13_ASAP7_75t_L)
  112.26  640.65 v eco_split_120368/Y (BUFx4_ASAP7_75t_SL)
   83.17  723.82 v place13054/Y (BUFx2_ASAP7_75t_SL)
         1321.07   data arrival time
          -74.62   slack (VIOLATED)

That path had -1.6 ps on the base layout. The split rule needs the setup slack through the net
and a buffer sized for the far half's load, which the repair step does not yet weigh; the
threshold-voltage step cannot recover 75 ps. The moves of the late port registers and the
removal of hold buffers did what run 20 called for on the base parasitics; with the power step
stopped, sign-off did not judge whether they hold after the route.

The power step stopped the run
------------------------------

The ECO power step then swapped SLVT data cells back to LVT and undid the swaps near every
endpoint that lost its margin, for 13 rounds, and stopped with the flow's own error when 17
endpoints that were already failing stayed 0.06 ps under the figure they started from:

.. code-block:: text

   ECO POWER check round 13: 17 misses, 0 swaps undone
   [ERROR FLW-0886] 17 endpoints or pins lost their margin, and no swap near them is left to undo:
     setup g_overflow[0].u_overflow_bank.g_pair[24].u_high_gate.u_icg/ENA -21.69 ps (floor -21.63 ps)

So ``make signoff`` ended at the ECO (status 2, at about 06:25), and sign-off did not run on
this layout. An endpoint below its guard is held to its starting figure exactly, which leaves no
room for the few hundredths of a picosecond that swaps farther away move it; the step needs a
small tolerance there. Neither fix was tried in this run.
