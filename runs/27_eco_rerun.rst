Run 27: run 26's layout with the ECO mended
============================================

Run 26's folder (a clean clone built from an empty folder at commit 67383aa,
``26_new_layout.rst``), checked out at commit c6f0997 and taken on by ``make signoff``, started
at 16:35. Between the two commits the flow's inputs differ only in the ECO (``flow/eco.tcl``
and the ECO's settings in ``flow/flow.mk``): the flow's content stamps of synthesis, floorplan,
placement, clock tree, route and final report were unchanged, so ``make`` kept run 26's base
layout and ran the ECO again from its clock step, then the sign-off. A clean checkout of
commit c6f0997 builds the same base stages from the same inputs.

What changed in the ECO
-----------------------

Each change mends the cause of one of run 26's three sign-off misses.

- Net splits (repair step). Behind a cell other than a buffer, the new ``BUFx12f`` now stands at
  the driver and takes every load. Run 26 split net ``_069547_`` (a ``NOR2x2`` driving 11 loads
  from x = 3 um to x = 197 um) by distance from its driver; the nearer half still lay on both
  sides of the driver, so the ``NOR2x2`` drove those loads and the long wire to the new buffer
  (330.8 ps at SS at sign-off, against 320 ps).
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

From ``5_eco_clock.log`` and ``5_eco_repair.log`` (both steps about 8 min, 16:35 to 16:43).

- Window step: as in run 26, ``u_admit.ready_open`` (+62.3 to +11.1 ps), ``u_ingress.c0_valid``
  (+72.2 to +13.1 ps) and ``g_direct[6].u_direct_bank.busy`` (+50.2 to -12.5 ps) on earlier taps.
- Clock-slew step: 36 registers buffered. ``g_direct[7].u_direct_bank.zero_valid`` read +50.0 ps
  behind its slew buffer and was judged again: it now takes ``delaynet_39_clk`` through two
  buffers at the register, -15.6 ps, clock slew 10.4 ps at SS; its slew buffer came out (35
  kept). No port register was left outside the window in the estimate.
- Repair step: net ``_069547_`` got its ``BUFx12f`` at the driver, (84.0, 78.3) um, with all 11
  loads; the ten other splits are as in run 26. Hold: 194 buffers at the load pins (the taps
  moved ``zero_valid``'s clock 65 ps earlier, so the hold step began at -68.18 ps), and 161
  buffers on 136 endpoints between a free and a gated branch, none left for setup. 411 cells
  changed; 6,571 nets are routed again, so the route step routes every net.

The worst hold before the repair step read -68.18 ps (run 26: -19.67 ps); its endpoint was not
traced. The route step started at 16:43.

Checks of the new stop conditions
---------------------------------

The repair step was run once more on a copy of ``5_eco_clock.odb`` in a scratch variant of the
same folder, without the clock step's count of changed nets and once with ``12 nets`` in it. It
stopped with FLW 820 ("Cannot read ... eco_clock_nets.txt, which the clock step writes") and
FLW 821 ("... holds '12 nets', not a count of nets"). FLW 819 (a slew buffer that still drives
loads after its register moved) was not driven to fail.
