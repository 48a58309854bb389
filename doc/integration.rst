Coriander-GBU integration notes
===============================

These notes are for the slice that instantiates ``gbu``. The ports and registers are defined in
the Coriander-GBU interface description; the timing budgets and the floorplan come from the
specification.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other. Both resets may be
asserted at any time. The block releases each of them through its own synchronizers, one in
each clock domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
   * - ``rst_n``
     - 4 ``clk`` cycles, and in test mode also 4 ``pclk`` cycles
     - ``clk``
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``pclk`` and ``clk``

``tuple_ready`` and ``result_valid`` are low from the assertion of ``rst_n``, and ``pready``
from the assertion of ``presetn``. After ``rst_n`` rises the block clears its tables for 128
cycles plus the synchronizer delay. During that time ``tuple_ready`` and ``result_valid`` stay
low and APB accesses to ``clk`` registers wait with ``pready`` low.

Port timing
-----------

Every budget is counted from the mean arrival of the port's clock at the block's registers, at
each corner, and every minimum delay is zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``tuple_valid``, ``tuple_key``, ``tuple_value``, ``tuple_mask``, ``tuple_last``
     - ``clk``
     - 650 ps
     -
   * - ``tuple_ready``
     - ``clk``
     -
     - 650 ps
   * - ``result_ready``; ``result_valid``, ``result_data``, ``result_last``
     - ``clk``
     - 450 ps
     - 450 ps
   * - APB, ``irq``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]`` in functional use
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[16]``, ``scan_out[16]`` in functional use
     - ``pclk``
     - 5 ns
     - 5 ns
   * - every port in scan shift
     - ``clk`` or ``pclk`` (``scan_en``: ``clk``)
     - 2 ns
     - 2 ns

``rst_n`` and ``presetn`` are asynchronous and have no budget. The constraints drive every input
from a BUFx2_ASAP7_75t_L and put a 10 fF load on every port. ``result_data`` and ``result_last``
come straight from flip-flops. ``result_valid`` comes from a flip-flop through a gate, which
the port's own reset synchronizer of ``rst_n`` closes. ``tuple_ready`` comes from a few gates
after the admission flip-flops, and its only path from an input is from ``rst_n`` through the
port's own reset synchronizer. Because ``tuple_ready`` is decided from the beat on the pins,
``tuple_valid``, ``tuple_mask``, ``tuple_last`` and every key bit feed the admission compares as
well as the capture flip-flops. The value bits feed only the capture flip-flops.

Tuple stream from the scanner
-----------------------------

The block was timed with the scanner side as follows, and the scanner must meet the same
conditions:

- Each tuple input is driven by a cell at least as strong as BUFx2_ASAP7_75t_L. No port of the
  stream sees more than 10 fF of wire and pins outside the block.
- ``tuple_valid``, ``tuple_key``, ``tuple_value``, ``tuple_mask`` and ``tuple_last`` settle at
  the block's pins at most 650 ps after the clock edge and change no earlier than that edge. The
  edge is the mean arrival of ``clk`` at the block's registers, not the edge at the ``clk`` pin.
  The block keeps the rest of the cycle (1,000 ps less 650 ps and the 30 ps setup uncertainty)
  to reach its capture and admission flip-flops.
- ``tuple_ready`` settles at its pin within 350 ps of the same edge (1,000 ps less the 650 ps
  output delay) and changes no earlier than it. The scanner has 650 ps from the pin to its own
  flip-flop, setup included.
- The scanner's launching flip-flops, and the flip-flop that takes ``tuple_ready``, sit near its
  edge that faces the block's west pins, in the order of the table below, so that every wire to
  the block is short and straight and stays within the 10 fF load and the budget.
- The scanner's own clock arrival at those flip-flops counts against the budget wherever it
  differs from the block's mean register arrival. The clock tree inside the block delays ``clk``
  from the pin to the registers by the insertion delay below.

In the signed-off layout of release 1.0 (run 16, the same layout as run 15) the mean insertion delay of ``clk`` from its pin to the
flip-flops is 407.1 ps at SS and 250.9 ps at FF, and of ``pclk`` 99.3 ps and 55.6 ps (``make
reports``, extracted parasitics). The chip's clock must therefore reach the scanner's launching flip-flops
that much later than the block's ``clk`` pin for the 650 ps budget to hold as stated.

Pin placement
-------------

``flow/pins.tcl`` places every pin in the floorplan. Pins go only where no macro or macro keep-out
(2.16 um) covers the edge: on the west and east edges between the two macro bands, and on the north
and south edges in the channels between macros. The pins of an edge are spread evenly over the
free tracks of their layer, at least 0.144 um apart on M4 and 0.432 um apart on M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - The tuple stream, in the order below
   * - East
     - M4
     - From south to north: ``irq``, ``pslverr``, ``pready``, ``prdata``, ``pwdata``, ``paddr``
       (each with its highest bit southernmost), ``pwrite``, ``penable``, ``psel``, ``presetn``,
       ``pclk``, then ``result_data`` (bit 159 southernmost), ``result_last``, ``result_ready``
       and ``result_valid``. The APB port lies south of the result stream.
   * - North
     - M5
     - ``clk`` on the free track nearest the middle of the edge, ``rst_n`` on the next free
       track to its east
   * - South
     - M5
     - From west to east, ``scan_in[c]`` then ``scan_out[c]`` for chains 0 to 16, with
       ``scan_en`` and ``test_mode`` between chains 7 and 8

West-edge pin order
-------------------

The tuple stream takes 391 pins on the west edge. They run in lane order from north to south,
lane 0 northernmost, with the control pins between lanes 1 and 2. Every bus runs from its lowest
bit in the north to its highest bit in the south. From north to south the edge holds:

#. lane 0: ``tuple_value[0]`` to ``tuple_value[63]``, then ``tuple_key[0]`` to ``tuple_key[31]``
#. lane 1: ``tuple_value[64]`` to ``tuple_value[127]``, then ``tuple_key[32]`` to
   ``tuple_key[63]``
#. control: ``tuple_valid``, ``tuple_ready``, ``tuple_mask[0]`` to ``tuple_mask[3]``,
   ``tuple_last``
#. lane 2: ``tuple_key[64]`` to ``tuple_key[95]``, then ``tuple_value[128]`` to
   ``tuple_value[191]``
#. lane 3: ``tuple_key[96]`` to ``tuple_key[127]``, then ``tuple_value[192]`` to
   ``tuple_value[255]``

The control pins are in the middle because ``tuple_ready`` is decided from all four lanes. Within
each lane the key lies nearer the control pins than the value, since every key bit feeds the
admission compares that decide ``tuple_ready`` as well as the capture flip-flops, while a value
bit goes only to its capture flip-flop.

The table below is generated from the final database by ``make pin-order`` (``flow/pin_order.tcl``),
and the committed table comes from run 11's layout (the same order as run 06's);
``make pin-order-check`` found it equal to the layouts of runs 14, 15 and 16 (release 1.0). For each pin it gives the layer, the offset of the pin's centre from the die's south edge and the
pitch to the pin above it in the table. Each pin is 0.24 um deep from the die's west boundary and
0.024 um tall. ``make pin-order-check`` fails when the committed table differs from the final
database, and ``make pin-order-selftest`` shows the script failing on a missing database, a file
that is not a database, and a copy with broken pins.

The scanner owners have not accepted this order yet, and it can change until they do. A change
is made in ``flow/pins.tcl`` and reaches this table through a new layout and ``make pin-order``.

.. csv-table:: West-edge pins of the tuple stream, north to south
   :file: pin_order_west.csv
   :header-rows: 2
   :widths: 40 15 20 20

Scan
----

The block has 16 scan chains on ``clk`` and one on ``pclk`` (``scan_in[16]`` and
``scan_out[16]``). ``scan_en`` and ``test_mode`` must be low in functional use. In scan shift
both clocks run at 100 MHz in phase, ``scan_en`` and ``test_mode`` are high, and ``rst_n`` and ``presetn``
are held high. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the reset
synchronizers, which are the only flip-flops outside the chains.

The RTL ties the scan outputs low, so the RTL and the synthesized netlist have no chains. The flow
stitches them by placement after global placement (``flow/scan_stitch.tcl``): the ``clk``
flip-flops are cut into 16 stripes of equal count from west to east, in the order of the scan
pins on the south edge, and the ``pclk`` chain follows its flip-flops from the one nearest
``scan_in[16]``. After the clock tree each chain keeps its flip-flops and its course over the
die, but is cut into windows of 64 flip-flops in the stitched order, and each window is reordered
by clock arrival (``flow/scan_reorder.tcl``), so that no link joins distant branches of the tree. Each scan port has a buffer beside its pin. The scan flip-flop
(SDFH) has only an inverted output, and each scan input takes the output of the flip-flop before,
so the data inverts at every flip-flop of a chain. The chains exist only in the netlists of the
layout, and the final netlist is the one to use for test.

``make scan-shift`` shifts through every chain of the final netlist. On run 16's layout it found
17 chains and 15,054 scan flip-flops: 934 or 935 in each ``clk`` chain and 97 in the ``pclk``
chain, with no broken or inverted link.

Power
-----

Supplies are ``VDD`` and ``VSS``. The router puts signal wires on M2 to M7, below the
specification's top signal layer M7, and M8 and M9 carry the power grid. The block's supply pins are its M9
straps (10 for ``VDD`` and 11 for ``VSS``, in run 16's abstract LEF as in run 06's layout). The IR analysis feeds every strap
at points 43.2 um apart, five a strap, each where the strap crosses an M8 strap of its own net
(``signoff/gbu_power.toml``), so the chip's grid must feed each strap at least as densely and
over those crossings. Release 1.1's mesh has ten VDD and ten VSS straps on M9. Each register-file macro is charged 2.5 mW at 1 GHz in that analysis, on top of the
power of its clock pins on the workload, and the macro clocks are gated by access.

Hand-off views
--------------

``make views`` writes, from the layout that sign-off takes: ``gbu.gds``, the routed database
``gbu.odb``, the abstract ``gbu.lef``, the Liberty models ``gbu_slow.lib``, ``gbu_fast.lib`` and
``gbu_typical.lib``, the netlist ``gbu.v``, ``gbu.spef``, and the SDC of each mode
(``gbu_func.sdc``, ``gbu_shift.sdc``). ``make views-check`` reads each view back in the tool that
uses it and records what it saw.

Constraints
~~~~~~~~~~~

Each mode's SDC stands alone. It sources nothing and names no file. It is the
committed SDC of the mode with the reference of the port budgets written out:

- Every budget counts from the mean clock arrival at the block's registers. The committed SDC
  finds it with a procedure of the sign-off tool's constraint library, which takes the register
  whose clock arrives nearest the mean at every corner.
- The hand-off SDC names that register's clock pin in every input and output delay
  (``-clock clk -reference_pin [get_pins {...}]``). The timer adds the pin's arrival at the corner
  being timed, so one file holds for every corner and follows its libraries and parasitics. A
  number would hold for one corner only.
- The register is chosen once, for the slow, fast and typical corners together, with the clock
  passing every clock gate. The file names it in a comment.

On run 16's layout both modes take the same pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
   * - ``clk``
     - ``u_xbar.g_slot[1].g_lane[1].minmax[0]$_DFF_P_/CLK``
   * - ``pclk``
     - ``u_csr.prdata[13]$_SDFFE_PP0P_/CLK``

Sign-off times one corner at a time, and then takes the register nearest the mean at that corner
(``make views-sdc-corners`` repeats that choice). On run 16's layout this is another register
for ``clk`` at every corner and for ``pclk`` at SS and FF. Its arrival differs from the hand-off
pin's by at most 0.19 ps at SS and FF. At TT the hand-off pin's clock arrives 1.5 ps later on the
late side and 1.7 ps earlier on the early side, so the port paths at TT are timed 1.5 to 1.7 ps
tighter than sign-off times them.

``make views-check`` times each mode at each corner in OpenSTA with the netlist, the SPEF, the
corner's Liberty and the hand-off SDC, in a session that cannot reach the sign-off tool's library,
and compares worst setup and hold with the sign-off report of the same layout. A figure may differ
by 2 ps at most. On run 16's layout (slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off SDC
     - Setup, sign-off
     - Hold, hand-off SDC
     - Hold, sign-off
   * - func
     - SS
     - 8.04
     - 8.06
     - 20.40
     - 20.40
   * - func
     - TT
     - 83.07
     - 84.58
     - 12.86
     - 12.86
   * - func
     - FF
     - 126.66
     - 126.62
     - 5.90
     - 5.90
   * - shift
     - SS
     - 224.16
     - 224.16
     - 20.40
     - 20.40
   * - shift
     - TT
     - 458.62
     - 458.62
     - 12.86
     - 12.86
   * - shift
     - FF
     - 590.36
     - 590.36
     - 5.90
     - 5.90

The functional setup figures differ because their worst path starts at ``tuple_key[4]``, whose
budget counts from the reference pin's late arrival. Every other worst path is inside the block.

Scan shift in OpenSTA
~~~~~~~~~~~~~~~~~~~~~

The shift SDC leaves ``scan_en`` free (specification, section Scan), so OpenSTA passes the clock
through every clock gate and times the mode from that SDC alone, with propagated clocks.

Liberty models
~~~~~~~~~~~~~~

- One model a corner, each written in a session of its own from the functional constraints
  without their port driving cell. The models hold the clock tree's delay, so the block must be
  timed with a propagated clock at the top.
- The supplies are ``pg_pin`` groups as in the abstract LEF: ``VDD`` (``primary_power``) and
  ``VSS`` (``primary_ground``). Every signal pin names them as its ``related_power_pin`` and
  ``related_ground_pin``, and no signal pin carries their names.
- The library's ``voltage_map`` gives ``VDD`` the voltage of the kit's operating conditions at
  the corner (0.63 V at SS, 0.70 V at TT, 0.77 V at FF) and ``VSS`` 0 V.
- The register files inside the block have a typical view only. Every corner's model takes it
  with a 10% derate on each side, as the header comment of each model says, so its macro paths
  are estimates.

``make views-check`` reads each model in OpenSTA and in Yosys (``read_liberty -lib``, which
leaves the ``pg_pin`` groups out). The models of run 16's layout have release 1.0's timing arcs
and tables unchanged (2,254 arcs a model).

What was checked and what was not
---------------------------------

Checked on the layout of release 1.0 by the full sign-off run of ``make signoff`` on a clean
checkout of the release commit, built from an empty folder, which ended SIGNOFF PASS
(``runs/16_release.rst``; run 15 had passed on the same layout): setup, hold, slew and capacitance
at every corner in both modes, the port budgets, the clocks (insertion, port-register window,
clock slew), routing rules, the design-rule deck on the windows that it draws (88 of 437 in this
run, not the whole die), connectivity of the GDS to the netlist, equivalence of the netlist with
the RTL, the gate-level bench, crossings, power on the workload and the static IR drop at the
feed points given above. The margins are small: 8.1 ps of setup at SS on ``tuple_key[4]`` to
``u_admit.lane_above[0]`` (the port budget of the tuple inputs is met by that much), 5.9 ps of
hold at FF, 5.7 ps inside the port-register window at SS, and 1.8 ps under the slew limit at SS
at the output of one register file's clock gate. The project's own checks on the same layout:
scan shift through all 17 chains, the latency bench, the four-state reset simulation and the
west-edge pin table.

Not checked: timing in the chip's context (only the block's budgets), the register files'
timing at corners other than typical (they have no other view), dynamic IR drop, electromigration
(the kit has no current limits), antenna rules (the kit has none), and the scanner side's
acceptance of the pin order. The hand-off SDCs and Liberty models were read in OpenSTA and Yosys
only.

