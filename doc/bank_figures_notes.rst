Notes on the per-bank figures
=============================

These notes read the table in Per-bank latency and slack, which holds the latency bench's figures and the
slack of the routed layout of run 16, release 1.0, which passed sign-off (the same layout as run 15's).

The crossbar registers are centred at x = 53.2 um on a die 225.5 um wide, west of its centre, so the distance
from the crossbar grows from west to east along both macro bands. The nearest bank is direct bank 1
(75.4 um) and the farthest is overflow bank 1 (218.9 um). Among the direct banks the farthest is direct bank 7
(165.7 um).

Latency is the same for the nearest and the farthest bank. Every direct bank wrote 3 to 7 cycles after
acceptance (direct bank 2 at most 6 on these streams), and both overflow banks 4 to 8 cycles. The bench runs
on the RTL, so these figures do not depend on the layout.

Every bank has positive setup slack on both path groups. Crossbar-to-bank slack ranges from +196.6 ps at the
farthest bank (overflow bank 1) to +329.0 ps at the nearest (direct bank 1), and the farthest direct bank has
+253.2 ps. The slack falls with distance on the whole, by about 130 ps over 140 um, but not in step: direct
bank 3 (154.8 um) has +309.8 ps, more than direct banks 4 and 6, which are 29 to 42 um nearer. Read-to-accumulate
slack ranges from +119.2 ps (direct bank 2) to +188.5 ps (direct bank 6) and shows no order by distance. These
paths start and end inside the bank.

A path that starts or ends at a macro rests on the macro's typical-only Liberty view, so these slacks are
estimates.
