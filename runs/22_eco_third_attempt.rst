Run 22: the ECO a third time on run 20's base layout
===================================================

A clone of main, with run 20's ``build/gbu`` copied in, ``make signoff`` at eight threads. The
base stages' content stamps came out equal to run 20's, so only the ECO, the project's checks and
sign-off run again; a clean checkout of the same commit rebuilds run 20's base layout first (the
flow repeats a layout at a fixed thread count). Commit f668a94 is the one that ran to the end.

Causes read before the run
--------------------------

Each fix below was read on run 20's databases (base layout, ECO repair database, ECO layout) in
OpenSTA sessions of their own, with the layout's own SPEF unless stated.

- **Clock slew at TT.** ``g_direct[3].u_direct_bank.forward_valid`` read 60.2 ps at SS on the base
  layout, over the clock step's 55 ps, yet was not buffered. The step read each pin's slew in
  turn while it buffered others, and a net that a buffer touches loses its extracted parasitics
  in that session, so the remaining pins of ``clknet_4_13_0_clk_regs`` read without their wire.
  After the full route the pin read 70.1 ps at SS and 64.7 ps at TT. The step now reads every
  pin before any change. Its limit is now 50 ps, since a full route moved that pin by 10 ps at
  SS and TT reads about 0.92 of SS. With that, 36 flip-flops are over on the base layout (51.9
  to 104.5 ps), against 24 buffered in run 21.
- **Port-register window.** Run 21's clock step took ``u_ingress.c0_valid``,
  ``g_direct[7].busy`` and ``g_overflow[1].probe_valid`` from their leaf to the leaf buffer's
  input net, ``clknet_2_2_0_clk_regs``. With placement parasitics for every net (the clock
  step's own timing counts no wire for a moved pin) their clock slew at SS came to 154.8, 140.3
  and 100.9 ps on the clock database of run 21, far over the limit after any route. A late port
  register on an SLVT leaf now takes its clock from a net of its own branch within 25 um,
  directly or through one or two BUFx4 of its own, at the latest arrival that lands 15 ps
  inside the window.
- **Setup from the split.** Run 21's wire rule split ``_048132_``, the INVx13 of overflow bank
  0's pair-index select, onto a BUFx4. A clone of the inverter, tried first in this run (the
  attempt was stopped at its route), doubled the load on the NOR2x1 in front of it: with run 20's
  base SPEF on that repair database, the path from ``odd_index[1]`` read -20.4 ps, against +1.0
  ps with the net left whole. The wire rule now splits only nets that a buffer drives.
- **ECO power step.** An endpoint already under its guard may now lose 0.5 ps while it stays
  positive (run 21 stopped with 17 failing endpoints 0.06 ps under their figure).
- **Hold after the route.** Run 20's one hold miss, the scan link from
  ``g_overflow[0].u_overflow_bank.odd_index[4]`` to ``g_pair[22].odd_low[19]/SI``, had +11.5 ps
  on the base layout and -5.7 ps after the ECO's route. Its capture clock moved by 0.2 ps; its
  launch clock came 17.2 ps earlier, from ``clkbuf_1_1_0_clk_regs`` (37.0 to 25.5 ps) and
  ``clkbuf_2_3_0_clk_regs`` (31.0 to 24.9 ps) on the free branch, whose nets the route drew again.
  The repair step's timing of such nets rests on the base layout's wires. Not changed: raising
  the hold margin to 20 ps would buffer 9,469 scan links.

Four starts of the run ended before its route step had run far, each followed by a fix: the
first stopped itself with FLW-0813 (the new pin lookup escaped brackets that some database names
already carry escaped); the second was stopped after its clock step for the clock slew of the
moved registers above; the third, whose tap search took the first tap inside the window, moved
those registers to -33 to -40 ps, about 100 ps earlier than their leaf, and was stopped for the
hold and setup that this costs on their paths, so the search now takes the latest tap; the fourth
was stopped twelve minutes into its route for the clone's load above.
