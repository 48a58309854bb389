ECO with useful skew and an incremental route
=============================================

Run 06's routed layout (RTL of commit 8bfeb05) taken again through ``make eco`` with the script
of this record's commit, at eight threads. The run reached the repair step's database and
stopped in the detailed router; it has no routed layout and no sign-off run. Sign-off stays on
run 06's layout.

What sign-off showed on run 07
------------------------------

Every one of the 61 setup misses of run 07's layout (sign-off, SS) started at one of two
registers, ``g_overflow[0].u_overflow_bank.odd_index[0]`` and
``g_overflow[1].u_overflow_bank.odd_index[1]``, and ended at a clock-gate enable of the same
overflow bank (the key register file's write gate and the odd-pair key gates) or at two of its
register-file data pins. The pair index selects one of 32 stored keys for the compare that
decides the key write, so the path is a 32-way select, a 32-bit compare and the decode of the
gate enables. The worst path::

   g_overflow[0].u_overflow_bank.odd_index[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)   0.5121
   ...
   g_overflow[0].u_overflow_bank.u_sram_key.u_write_gate.u_icg/ENA (ICGx1)      1.2664   data arrival
   g_overflow[0].u_overflow_bank.u_sram_key.u_write_gate.u_icg/CLK             1.3154   (clock, next edge)
   library setup time -0.0476, uncertainty -0.0300                             -0.0286   slack (VIOLATED)

The paths into those registers had +272 to +356 ps of setup slack at SS. Launching them one
clock buffer earlier therefore costs nothing that the repair cannot mend.

The seven slew misses of about 0.43 ns were all on one net, ``_065285_``, driven by a
``NOR2x1`` (``_135637_``) with seven loads. The ECO's log of run 07 shows why
``repair_design`` passed it by::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 6 slew violations.

The timer, on the extracted parasitics, saw the net at 437 ps; the resizer judged it with the
wire-load model.

Changes to the script
---------------------

- Clock step: after the port-register skew, every register that launches a path below the setup
  margin (20 ps) at the slow corner, and whose own inputs keep at least 100 ps
  (``ECO_SKEW_CAPTURE``), takes its clock from the input net of its leaf clock buffer. Port
  registers are left out.
- Repair step: after ``repair_design``, the driver of each net that the timer finds over its slew
  limit is sized up one drive step, in up to three rounds.
- Repair step: every placed cell that the repair did not add or resize is locked around the
  legaliser, so that only new and resized cells move.
- Route step: only the nets without wires are routed (``ECO_ROUTE_ALL = 1`` routes all of them
  again, as run 07 did).
- Setup margin 20 ps (was 15).

Clock step
----------

The port-register part repeated run 07's edits (6 buffers, 3 drivers swapped). The new part::

   ECO skew: g_overflow[0].u_overflow_bank.odd_index[2]$_DFF_P_ launch -35.2 ps, capture +356.1 ps, clock from clknet_5_28__leaf_clk_regs: -30.0 ps
   ECO skew: g_overflow[0].u_overflow_bank.odd_index[0]$_DFF_P_ launch -32.3 ps, capture +283.8 ps, clock from clknet_5_30__leaf_clk_regs: -39.4 ps
   ECO skew: g_overflow[1].u_overflow_bank.odd_index[0]$_DFF_P_ launch -29.3 ps, capture +272.4 ps, clock from clknet_5_20__leaf_clk_regs: -38.7 ps
   ...
   ECO skew: u_sampler.candidate0[17]$_SDFFE_PP0P_ launch +8.6 ps, capture +35.8 ps: left
   ECO skew: 21 registers clocked one buffer earlier
   worst slack max -23.53

Twenty-one registers moved 30 to 51 ps earlier (the step's estimate; the moved pins have no
parasitics in it), and five were left because their own inputs had too little slack. The worst
setup slack at SS went from -35.2 to -23.5 ps before any resizing.

Repair step
-----------

::

   ECO before repair
   worst slack max -23.53
   worst slack min -13.94
   tns max -288.9
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
   ECO slew: round 1, g_direct\[2\].u_direct_bank.forward_sum\[37\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L
   ECO slew: round 1, _135637_ NOR2x1_ASAP7_75t_L -> NOR2x2_ASAP7_75t_L
   ECO slew: round 2, no pin over its limit
   [INFO RSZ-0051] Resized 524 instances: 112 up, 0 up match, 0 down, 412 VT
   [INFO RSZ-0049] Cloned 10 instances.
   [INFO RSZ-0032] Inserted 239 hold buffers.
   ECO after repair, before legalisation
   worst slack max 2.61
   worst slack min 15.00
   ECO legalisation: 113838 cells locked
   max displacement            3.0 u

These are the resizer's figures: unchanged nets keep run 06's extracted parasitics, and the nets
that the repair added are estimated. Legalisation moved cells by 178.5 um in all (run 07: 277 um)
and 1,499 nets were opened for routing.

Route step
----------

The detailed router on the repair step's database with the 1,552 nets without wires open (38.8
GB peak)::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 6783.
   [INFO DRT-0267] cpu time = 03:47:10, elapsed time = 00:29:56, memory = 35323.19 (MB), peak = 38333.31 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1456.
   [INFO DRT-0267] cpu time = 03:51:24, elapsed time = 00:30:24, memory = 36801.70 (MB), peak = 38789.83 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_overflow\[0\].u_overflow_bank.g_pair\[5\].odd_high\[24\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 440 DRT-1231

Unlike run 07's first attempt, the route started from wires with their patches and converged
(6,783 then 1,456 violations, against run 06's full route at 40,183 then 6,551), but each
iteration still swept the whole die and took as long as a full route's. It then stopped on a pin
of a register whose net it had not opened, in the overflow bank where most of the setup repair
happened. The likely cause, not traced: the router draws the access points of the cells beside
changed ones again, and a net left routed on such a pin finds none that fits its old wire.

Fix, in the script since this run and not yet routed: the repair step also opens every net on a
cell in the same or an adjacent row within 1 um (``ECO_NEIGHBOUR_HALO``) of a new, moved or
resized cell. Run again, the clock and repair steps gave the same figures as above (the run
repeats at eight threads), and the repair step now reports::

   ECO cells changed: 738, nets on them and their neighbours: 10131
   ECO nets to route again: 10144

The route step was not run again in this session: a clean-checkout rebuild of run 06 held the
machine's memory at the same time (each detailed route needs about 39 GB of the 47), and an
incremental route costs about as much time as a full one here (two iterations of 30 minutes,
then shorter ones).
