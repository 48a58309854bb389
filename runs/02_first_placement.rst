First placement at 1.0 GHz
==========================

The first full-size placement used the RTL of commit 33795bd, the designed floorplan (core
219.89 x 181.44 um, aspect 1.21, 48.6% utilization at the floorplan), scan flip-flops swapped in
after the floorplan, and the flow's timing-driven global placement, repair and detailed
placement with both corners loaded. Timing was read at the slow corner with placement
parasitics.

The flow reported::

    detailed place report_wns
    wns max -293.59
    tns max -8536.26
    setup violation count 237
    hold violation count 6

Failing endpoints by start and end (a script of our own over the placed database)::

     1   -293.6 tuple_key -> u_ingress.tuple_ready
    36   -251.3 tuple_key -> u_admit.charge_taken
    55    -19.3 g_direct -> g_direct
    23    -11.2 g_overflow -> g_overflow
    62     -3.7 scan_en -> g_overflow
     4     -1.1 u_ingress.c0_key -> u_xbar.g_slot

Diagnosis. Everything but the admission check is within 20 ps. The worst path runs from
``tuple_key[0]`` through ten majority cells in a row into the ``tuple_ready`` flop::

    650.00  650.00 v input external delay
     44.72  694.72 v tuple_key[0] (in)
     28.78  723.50 v input1494/Y (BUFx12f_ASAP7_75t_SL)
     21.62  745.16 v _128910_/Y (OR2x2_ASAP7_75t_SL)
     24.80  769.98 v _128911_/Y (MAJx2_ASAP7_75t_SL)
      ...   (eight more MAJx2)
     ...   1235.29   data arrival time
    -293.59   slack (VIOLATED)

That chain is the 10-bit compare of the key's low bits against the base, built as a ripple
carry. Synthesis maps for delay from registers only: it sees the tuple pins at time zero, not
650 ps into the cycle, so it traded the compare's depth for area.

Fix. The compare in ``gbu_admit`` is split into three-bit groups and the 22-bit equalities into
four-bit groups, each kept as its own net so that synthesis cannot chain them, and the limit
check is worked out for all sixteen patterns of the four lanes' direct flags so that those late
flags only drive a two-level select next to the flop. The global route of this placement had no
overflow (23% of the routing resource used, M2 35%, M3 38%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
   * - Worst setup slack, slow corner
     - -293.6 ps
   * - Total negative slack
     - -8,536 ps
   * - Failing endpoints
     - 237
   * - Hold failures (fast corner, before the clock tree)
     - 6
   * - Standard-cell area
     - 13,480 um2
   * - Global route overflow
     - 0

Not checked here: hold after the clock tree, routing, and every sign-off check beyond the early
run (constraints and taps passed).
