Run 27: run 26's layout with the ECO mended
============================================

Run 26's folder (a clean clone built from an empty folder at commit 67383aa,
``26_new_layout.rst``), checked out at a later commit and taken on by ``make signoff``. Between
the commits the flow's inputs differ only in the ECO (``flow/eco.tcl`` and the ECO's settings in
``flow/flow.mk``): the flow's content stamps of synthesis, floorplan, placement, clock tree,
route and final report were unchanged, so ``make`` kept run 26's base layout and ran the ECO
again from its clock step, then the sign-off. A clean checkout of the later commit builds the
same base stages from the same inputs.

The first attempt, at commit c6f0997 (started 16:35), was stopped at 17:52, 70 minutes into its
route step, because of its net split (below). The second, at commit d27bea5, started at 17:53
and routed; it was stopped at 19:59, in its final report, when the threshold-voltage step had
left setup at -0.19 ps. The third, at commit 3e2d48b, changes only that step, so ``make`` kept
the second attempt's routed ECO database and ran the threshold-voltage and power steps, the
final report, the GDS and the sign-off again from 19:59.

What changed in the ECO
-----------------------

Each change mends the cause of one of run 26's three sign-off misses.

- Net splits (repair step). Run 26 split net ``_069547_`` (a ``NOR2x2`` driving 11 loads from
  x = 3 um to x = 200 um) by distance from its driver; the nearer half still lay on both sides of
  the driver, so the ``NOR2x2`` drove those loads and the long wire to the new buffer (330.8 ps
  at SS at sign-off, against 320 ps). Commit c6f0997 gave such a net one ``BUFx12f`` at the
  driver with every load; a placement estimate at SS (``estimate_parasitics -placement`` on that
  attempt's ``5_eco_repair.odb``) read 336.6 ps at its farthest loads. The same estimate on the
  base layout read 68 to 83 ps on a ``BUFx24`` net whose routed SPEF read 92 to 230 ps, so that
  attempt would have missed after its route, and it was stopped. Commit d27bea5 keeps the far
  half on a ``BUFx12f`` at its centre and puts the rest of the net, with that buffer's input, on
  a second ``BUFx12f`` at the driver: 160.0 ps on the driver buffer's net and 47.9 ps on the far
  one in the same estimate. Splits behind buffers are unchanged.
- Port registers behind a clock-slew buffer (clock step). After the clock-slew step, the window is
  judged again on each port register behind a slew buffer, against the window less the guard and
  ``ECO_TAP_INSIDE`` (30 ps). One that is later takes an earlier tap through at least one buffer
  at the register, or goes back to its earlier clock net, and its slew buffer comes out. In run
  26, ``g_direct[7].u_direct_bank.zero_valid`` read +38 ps before its slew buffer, +50.0 ps
  after it in the estimate, and +62.9 ps at sign-off.
- Hold between a free clock branch and a gated one (repair step). Compared between run 26's
  repair-step estimate (base SPEF) and its final SPEF at FF, scan links between the free branch
  and a gated one lost up to 17.2 ps of hold in the full route, and links within one branch up
  to 8 ps. Endpoints whose launch and capture registers sit on different branches, exactly one
  of them free, are now repaired to 25 ps (``ECO_HOLD_MARGIN`` 10 + ``ECO_HOLD_BRANCH_SHIFT``
  15) where their setup slack pays.

ECO clock and repair steps
--------------------------

From ``5_eco_clock.log`` and ``5_eco_repair.log`` of the second attempt (both steps about 9 min,
17:53 to 18:02); the first attempt's logs read the same except for the split of ``_069547_``.

- Window step: as in run 26, ``u_admit.ready_open`` (+62.3 to +11.1 ps), ``u_ingress.c0_valid``
  (+72.2 to +13.1 ps) and ``g_direct[6].u_direct_bank.busy`` (+50.2 to -12.5 ps) on earlier taps.
- Clock-slew step: 36 registers buffered. ``g_direct[7].u_direct_bank.zero_valid`` read +50.0 ps
  behind its slew buffer and was judged again: it now takes ``delaynet_39_clk`` through two
  buffers at the register, -15.6 ps, clock slew 10.4 ps at SS; its slew buffer came out (35
  kept). No port register was left outside the window in the estimate.
- Repair step: net ``_069547_``: 6 far loads to a ``BUFx12f`` at (196.1, 96.6) um, the other 5
  loads and that buffer to a ``BUFx12f`` at the driver; the ten other splits are as in run 26. Hold: 194 buffers at the load pins (the taps
  moved ``zero_valid``'s clock 65 ps earlier, so the hold step began at -68.18 ps), and 161
  buffers on 136 endpoints between a free and a gated branch, none left for setup. 412 cells
  changed; 6,575 nets are routed again, so the route step routes every net.

The worst hold before the repair step read -68.18 ps (run 26: -19.67 ps); its endpoint was not
traced.

Route, threshold-voltage and power steps
----------------------------------------

The second attempt's route step routed every net from 18:02 to 19:46, 1 h 41 min of detailed route (37,755, 6,372,
5,126, 220, 3 and 0 violations in its iterations), peak 39.1 GB. Its own report on
the extracted layout: setup -52.09 ps, hold +2.28 ps (run 26: -43.15 and -7.23 ps), TNS -379.4
ps, and no pin over the slew limit.

Its threshold-voltage step swapped 44 register-file clock gates and 263 data cells to SLVT and
took setup to -0.19 ps, where its rounds 4 and 5 stopped; no pin was over or within 25 ps of
the slew limit, and no launch clock buffer was needed for hold. Five ``u_cdc`` registers read
50.4 to 51.0 ps of clock slew at SS on an SLVT ``BUFx8`` with no faster twin (the specification's
limit is 60 ps at TT). The power step left setup at -0.09 ps. With the slow corner alone
loaded, as at sign-off, the worst path read -0.4 ps: ``tuple_key[99]`` to
``u_admit.lane_above[3]``, every data cell on it already SLVT, a hold buffer
(``hold19934``, 16.6 ps) from the base flow on the input.

Commit 3e2d48b lets the threshold-voltage step give such an endpoint a later capture clock (an
SLVT buffer on its capture clock path at its LVT twin, kept only where worst setup rises, worst
hold stays, clock slew stays under 60 ps at SS and no further port register leaves its window
less 5 ps). In the third attempt the step swapped the same 263 cells, rejected
``clkbuf_4_4_0_clk_regs`` and took ``clkbuf_2_1_0_clk_regs`` to ``BUFx8_ASAP7_75t_L``: setup
+5.40 ps, hold +8.12 ps. The power step then swapped 5,571 of 7,284 SLVT data cells back to LVT
(1,644 swaps undone) and ended at setup +5.50 ps at SS (3 endpoints under 15 ps), hold +8.12 ps
at FF (39 under 10 ps), no pin over the slew or load limit.

Checks of the new stop conditions
---------------------------------

During the first attempt's route, its repair step was run once more on a copy of its
``5_eco_clock.odb`` in a scratch variant of the same folder, without the clock step's count of changed nets and once with ``12 nets`` in it. It
stopped with FLW 820 ("Cannot read ... eco_clock_nets.txt, which the clock step writes") and
FLW 821 ("... holds '12 nets', not a count of nets"). FLW 819 (a slew buffer that still drives
loads after its register moved) was not driven to fail.

Sign-off
--------

``signoff run --record`` in ``make signoff`` of the third attempt, after the final report and
the GDS; the verdict came at 20:58:
``SIGNOFF PASS gbu: 29 passed; not applicable: frozen, antenna, levels, faults, record``. The
project's reset simulation passed (four cases). From sign-off's report:

- slack: setup +4.97 ps at SS (``tuple_key[99]`` to ``u_admit.lane_above[3]``), +89.4 ps at TT,
  +135.5 ps at FF; output setup +20.0 ps at SS (``u_admit.ready_open`` to ``tuple_ready``); hold
  +8.12 ps at FF (``u_ctrl.drop_count[0]`` to a scan link of overflow bank 1), +14.5 ps at TT,
  +21.6 ps at SS; shift mode setup +304.4 ps at SS, hold as in the functional mode.
- clocks: port-register skew 29.2 ps at SS, 23.8 ps at TT, 21.0 ps at FF (0 of 632 over 50 ps,
  worst ``g_direct[4].u_direct_bank.forward_sum[4]``); clock slew 45.9 ps at TT
  (``u_cdc.acknowledge_out``) against 60 ps.
- electrical: worst slew 287.4 ps at SS (``_154676_/A``), no pin over at any corner;
  capacitance within limits.
- ir: 1.26% on VDD, 1.10% on VSS. power: 92.25 mW on the workload at TT, 16.72 mW of standard
  cells against the goal of 20.89 mW. drc: the deck's 258 rules pass, GDS and database agree.
  routing: 0 router violations. gatesim 24 of 24, bench 16 of 16, mutants 96.7% and 95.0%,
  coverage 99.75% of lines and 99.30% of branches.

``runs/signoff.csv`` holds the figures that ``--record`` wrote. The layout picture
``runs/gbu_layout.png`` is drawn from this layout's ``6_final.odb`` by
``flow/layout_image.tcl`` and ``convert -colors 32``, the commands of ``make image``, run by
hand in the run folder while the sign-off was running.

Status
------

Signed off. The margins are small (setup +4.97 ps at SS, hold +8.12 ps at FF), and the layout
was built in two sessions in one folder, not by one ``make signoff`` from an empty folder.
Not run on this layout: ``make views``, the hand-off reports, ``make reports``,
``make bank-table`` and ``signoff run --release``.
