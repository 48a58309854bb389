ECO of run 12's layout with a full route (not finished)
=======================================================

The build folder of run 12 (a clean checkout of 67d7857, moved by ``git pull`` to later commits),
moved to commit 33f706f and built with ``make signoff`` at eight threads. The base stages did not
run again, since the content stamps of their inputs were equal; only the ECO ran, as changed by
that commit: hold misses take buffers at their own pins to 10 ps of slack (5 ps in run 12), and
any changed net has every net routed again from the guides, since the incremental route had
stopped on DRT-1231 in runs 08, 10 and 12.

The ECO's first two steps, from its log::

   ECO clock: 0 buffers inserted, 0 drivers swapped
   ECO slew: round 1, _135637_ NOR2x1_ASAP7_75t_L -> NOR2x2_ASAP7_75t_L
   Hold at the load pin, round 1: 370 endpoints under 10 ps, 387 buffers
   Hold at the load pin, round 2: 28 endpoints under 10 ps, 28 buffers
   ECO after repair, before legalisation
   worst slack max -16.86
   worst slack min 9.42
   tns max -26.7
   ECO cells changed: 416, nets on them and their neighbours: 6336

So 415 hold buffers against run 12's 108, for the 5 ps more of margin; setup is as before the
repair, for the threshold-voltage step after the route to mend.

The full route of all 105,578 nets had 27,980 violations after its first iteration (about
20 minutes) and 5,592 after its second, at about 35 GB, when the machine was shut down in its
third iteration. No later figure of this layout exists: the route, the threshold-voltage step,
the final report, sign-off and the release run did not run, and the build folder was lost with
the machine. The next run (run 14) builds the same flow from a clean checkout.
