Clean-checkout make signoff
===========================

A clean clone of commit 01c7b07 (RTL of commit 8bfeb05, unchanged) in a build folder of its own,
built with ``make signoff`` at eight threads from 17:13 (UTC, 2026-12-25) on a new machine: no
earlier build folder or database was used. Two earlier starts on the same day were stopped in
their first minutes, one for the change of ``make signoff`` to ``--record`` and one because a
second ``make`` had been started in the same folder by mistake; their folders were deleted and
nothing of them was used.

Base flow
---------

Every stage up to global route gave run 12's figures exactly (the same inputs at the same
thread count), for example global route's log::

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
iteration (39,479, 6,372, 4,846, 195, 12, 0); run 12's took 2 h 15 min beside other runs on the
machine, this one ran alone.
