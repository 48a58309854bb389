Trial synthesis and the number of direct banks
==============================================

The full RTL was synthesized twice with the flow's own synthesis (Yosys, ASAP7 SS libraries,
LVT and SLVT, no ABC inside ``synth``, the flow's speed script afterwards), once with
``DIRECT_BANKS`` at 8 and once at 4 (``VERILOG_TOP_PARAMS``). The RTL was that of commit
33795bd.

.. list-table::
   :header-rows: 1

   * - DIRECT_BANKS
     - Cells
     - Flip-flops
     - Clock gates
     - Macros
     - Standard-cell area
     - Sustained rate
   * - 8
     - 90,056
     - 15,060
     - 206
     - 22
     - 11,750 um2
     - 3.59 tuples a cycle (bench ``test=workload``)
   * - 4
     - 80,139
     - 13,952
     - 186
     - 14
     - 10,520 um2
     - 2.66 tuples a cycle (cycle-level check of the admission rule)

Neither count is near the 50,000 of the first estimate, and 4 banks saves only 11% of the
cells. The sampler (two sets of 64 saturating 16-bit counters fed four keys a cycle, about
25,000 cells) and the two overflow banks (2,048 odd-pair key flip-flops each, about 13,000
cells each) account for most of the growth over the estimate. Both are fixed by the
specification (sections Base choice and Overflow bank). At 4 banks the sustained rate falls
below the 3.0 tuples a cycle that the specification requires.

Decision: ``DIRECT_BANKS`` stays at 8. The planned size in the specification's limits is
100,000 cells, so the synthesized netlist is within the sign-off size bar of 150,000.

The 8-bank figures come from the flow's ``1_synth`` step (``synth_stat.txt``); the 4-bank run
used the same settings with two threads. The 4-bank rate comes from a cycle-level check of the
admission and crossbar units only, not from the full bench.
