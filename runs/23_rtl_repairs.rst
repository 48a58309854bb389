Run 23: the layout of the RTL repairs, from an empty folder
==========================================================

A clean clone of main, checked out at commit 2794b60, built by ``make signoff`` from an empty
build folder, with both detailed routes on 12 threads and the other stages on 8. It is the first
layout of release 1.1's RTL with the repairs of the reset handshakes, the APB completion, the
vote count and a START that waits through ``presetn`` (Design review, last five rows). After its
clock tree the placement hook of commit b42c098 was added and the folder moved to that commit:
the content stamps of synthesis and floorplan came out equal and those stages did not run again,
and global placement onward ran again. The run did not finish (Status, below).

Two starts before it were stopped and their folders emptied. The first (commit ae482be) was
stopped in global placement to pin the route threads (commit 97a3c2c). The second was stopped in
placement because sign-off's early run failed on the shift constraints (below).

Shift-mode constraints
----------------------

The shift SDC of commit ae482be left ``scan_en`` free and referred it to both clocks, with two
false paths that kept each copy to its own clock's registers. Sign-off's early run on the CI's
placed design (``make early``) failed two checks:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk to pclk: no bound on the paths to u_cdc.request_out$_SDFFE_PP0P_/SE,
         u_cdc.u_acknowledge_sync.first_stage$_SDFF_PP0_/SE and 96 more; pclk to clk: no bound on the paths to
         g_direct[0].u_direct_bank.busy$_SDFF_PP0_/SE, g_direct[0].u_direct_bank.forward_count[0]$_DFF_P_/SE and 15213 more
   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 17 exceptions match no path in any mode: set_false_path at constraints/gbu_shift.sdc:69,
         set_false_path at constraints/gbu_shift.sdc:70

Without the false paths, the crossing's 1 ns bound holds the 2 ns input budget: OpenSTA on the
same design read -1,352.2 ps from ``scan_en`` to ``u_cdc.request_out``'s SE pin. With ``-through``
on the port's net in place of the port, OpenSTA crashed (``sta::ExceptionThru::matches``). In
commit 2794b60 ``scan_en`` is referred to ``clk`` alone and timed to the ``pclk`` registers as
well, the shift mode running both clocks in phase, and the ``clk``-to-``pclk`` bound and hold
exception start at the ``clk`` registers. The same early run then passed constrained (19 of 19),
exceptions (3 of 3) and sdc (23 of 23).

Port reset synchronizer placement
---------------------------------

In the first placement of commit 2794b60 global placement put ``u_reset_sync_ready`` beside the
other reset synchronizers at x = 176 um, and its output crossed the die on a BUFx10 to the
admission gates at the west edge. After the clock tree the repair stopped at ``tuple_ready``;
OpenSTA on ``4_cts.odb`` with placement parasitics and the flow's constraints:

.. code-block:: text

   u_reset_sync_ready.u_second_stage/QN (DFFASRHQNx1_ASAP7_75t_SL)   53.9  571.8
   place14371/Y (BUFx10_ASAP7_75t_SL)          31.3 fF               36.4  618.6
   _140575_/Y (AND5x2_ASAP7_75t_SL)                                 122.2  740.9
   tuple_ready (out)                                                       834.9
   data required time                                                      807.4
   slack (VIOLATED)                                                        -27.5

The global-placement hook (``flow/global_place.tcl``, commit b42c098) now moves both stages of
each stream port's synchronizer, with the test-mode gate that its output feeds, to the cell that
drives the port; the placement stage legalizes them. After the clock tree of the second
placement the same path read +37.1 ps, and ``result_valid`` +130.7 ps.

Base flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - First placement (2794b60)
     - Second placement (b42c098)
   * - ``tuple_ready`` after the clock tree (OpenSTA, SS)
     - -27.5 ps
     - +37.1 ps
   * - Global route, setup at SS (flow's report)
     - not reached
     - -9.53 ps (overflow bank 0's pair index to its key write gate), TNS -11.3 ps
   * - Global route, hold at FF (flow's report)
     - not reached
     - -11.61 ps (``tuple_key[32]`` to ``u_admit.lane_pair_tight[3]``)
   * - Global route overflow
     - not reached
     - 0, 1,009,232 um of wire

Status
------

The base flow's detailed route started at 21:58 on 12 threads, after global route with no
overflow and setup within 10 ps at SS. Its iterations 0 and 1 ended with 38,341 and 6,406
violations (1 h 8 min and 57 min, beside two CI runs), and iteration 2 was running at 00:15 at
up to 38.9 GB. The run ended there with the session, and its build folder did not survive the
machine. Run 24 (``24_clean_rebuild.rst``) built the same layout inputs again from an empty
folder.

What was not run or read: the end of the detailed route, sign-off, the ECO, the scan shift
simulation, the reports and the hand-off views of this layout.
