Rebuild from a clean checkout
=============================

Commit 409b0a1 cloned into an empty folder, with an empty build folder of its own, and built by
``make final`` and then ``make signoff`` at eight threads. Nothing was copied from the working
build folder. Run 06's layout had been built stage by stage in one build folder, with the stamps
refreshed by hand once; this run shows that the committed files rebuild it.

Time and memory
---------------

``make final``: 4 h 13 min of wall time (the detailed router 2 h 31 min; the machine also ran
the ECO steps of run 08 during the first hour and a half). ``make signoff`` then took 38 min 32 s
(scan shift, the project's reports, latency bench, reset simulation and the full ``signoff``
run), with at most 12.9 GB resident.

Same layout as run 06
---------------------

- Every stage's metrics file of the flow (``logs/asap7/gbu/base/*.json``, 16 files from synthesis
  to the final report) equals run 06's in every entry other than times and memory.
- The detailed router counted the same violations at each iteration as run 06 (40,183 after the
  first, 6,551 after the second, 0 at the end).
- The synthesized netlist, the final netlist and the final DEF are byte for byte equal to run
  06's; the SPEF differs only in its date line.
- The GDS files differ as files and are equal as layouts: KLayout's ``LayoutDiff`` found no
  difference in 173 cells. The databases (``.odb``) differ as files; they were not compared
  otherwise.

Sign-off on the rebuilt layout
------------------------------

::

   chain 16 pclk flops   97 inversions   97  PASS
   SCAN SHIFT PASS: 17 chains, 15054 scan flops, 1191 cycles
   LATENCY bank=overflow1 writes=4992 min=4 max=8
   PASS reset_xsim minimum result_ready=1: no control output unknown in 2151 checked edges
   OPEN  electrical   11 of 13 items passed, 424 s
           fail slew/func/SS: 23 pins over; worst _168893_/C 0.4372 ns (at most 0.32), ...
   OPEN  slack        32 of 39 items passed, 431 s
           fail setup/func/SS: -0.035216 ns (at least 0), g_overflow[0].u_overflow_bank.odd_index[2]$_DFF_P_/QN to g_overflow[0].u_overflow_bank.u_sram_key.u_write_gate.u_icg/ENA; 73 of 32073 endpoints miss, by 0.6072 ns in all
           fail hold/func/FF: -0.013703 ns (at least 0), ...; 20 of 32071 endpoints miss, by 0.07033 ns in all
   OPEN  clocks       15 of 16 items passed, 1651 s
           fail port_skew/func/SS/clk: 0.064155 ns (at most 0.05), u_drain.read_source[8]$_DFF_P_/CLK at 0.4077, mean 0.4719; 7 of 618 port registers over
   PASS  routing      6 of 6 items passed, 1747 s
   PASS  drc          3 of 3 items passed, 1908 s
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN gbu (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

Every item that failed is one of the four rows of ``signoff/pending``, with the figures that
those rows give, and the ``record`` check found the figures equal to ``runs/signoff.csv``,
which was recorded from run 06. Not signed off: setup, hold, the port-register skew and slew
stay open (runs 07 and 08 work on them).
