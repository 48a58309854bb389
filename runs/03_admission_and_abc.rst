Admission compare held shallow, and the synthesis script
========================================================

Three placements followed the first one, on the same floorplan and flow. Each changed one
thing, chosen from the worst paths of the run before.

Run 03a kept the admission compare in small groups (``gbu_admit`` as in the fix of run 02) with
the flow's default speed script for ABC. The admission path improved from -294 to -158 ps, but
the bank accumulate paths fell to -136 ps::

       1   -158.0 tuple_key -> u_ingress.tuple_ready
     534   -136.3 g_direct -> g_direct
    1101   -103.3 g_overflow -> g_overflow
      74    -73.0 u_ingress.c0_key -> u_xbar.g_slot

The accumulate paths run from the register-file read data through the forwarding select and a
64-bit add. The default script had mapped those adders as long carry chains.

Run 03b set ``ABC_AREA = 1``, whose script maps this design's adders as carry trees. Every
register path but the admission check then met timing: crossbar to bank +259 to +452 ps, read to
accumulate +79 to +182 ps (per bank, at placement). The admission check was -107 ps over 36
endpoints.

Run 03c flattened the admission check further (the low compare as a sum of kept terms, the
ready decision worked out for all sixteen direct patterns). It measured -149 ps, worse than
03b: the extra kept nets removed choices from synthesis and added fanout on the direct flags.
That change was taken back, and the RTL is that of run 03b.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Of which admission
   * - 02
     - first placement
     - -293.6
     - -8,536
     - 237
     - 37
   * - 03a
     - grouped admission compare
     - -158.0
     - -57,299
     - 2,134
     - 37
   * - 03b
     - ``ABC_AREA = 1``
     - -107.3
     - -12,796
     - 555
     - 36
   * - 03c
     - admission check flattened further
     - -149.4
     - -3,362
     - 47
     - 37

The flow times with ``scan_en`` free (the flow's SDC), so its counts include paths from
``scan_en`` at 1 GHz: 519 of the 555 endpoints of run 03b, all within 50 ps. Sign-off holds
``scan_en`` at 0 in ``func`` and times it at 100 MHz in ``shift``, where those paths do not fail.
Timed with the ``func`` constraints alone, run 03b has 36 failing endpoints and a TNS of
-2,490 ps.

All figures are at the slow corner after detailed placement, with placement parasitics and ideal
clocks; the register files rest on their typical-only view with a 10% derate, so paths through
them are estimates. The remaining path of run 03b runs from ``tuple_key`` (650 ps input delay,
about 55 ps of port wire and a weak input buffer) through about 12 gates of compare and select
into ``tuple_ready`` and ``u_admit.charge_taken``.
