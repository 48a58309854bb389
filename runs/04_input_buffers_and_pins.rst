Tuple input buffers at the pins, keys beside the control pins
=============================================================

After run 03b only the admission check failed. Its worst path in run 03b started with 54 ps on
the port itself: the placer had pulled the port buffer towards the lanes, so the port's own
driver (BUFx2, the budget's driver) drove about 18 fF of wire, and the buffer was a BUFx2 as
well. Lane 0's key also sat at the far north end of the west edge, about 190 pins from the
admission logic beside ``tuple_ready``.

Changes, both in the flow:

- ``flow/place_repair.tcl`` moves the buffer of every tuple input back to its pin before setup
  repair (390 buffers), so the port drives a short stub and the buffer drives the wire.
- ``flow/pins.tcl`` puts the key of lanes 0 and 1 nearer the control pins than their value, as
  lanes 2 and 3 already were. Lane order is unchanged.

The run started from the synthesized netlist of run 03b (same RTL, same flow settings) and used
six threads, not the eight of the configuration, so a rebuild can differ by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03b
     - Run 04
   * - WNS, slow corner, placement (ps)
     - -107.3
     - -102.0
   * - Worst ``tuple_key`` to ``u_admit.charge_taken`` (ps)
     - -80.8
     - -79.3
   * - TNS, flow constraints (ps)
     - -12,796
     - -2,154
   * - Failing endpoints, flow constraints
     - 555
     - 117
   * - Port delay on the worst path (ps)
     - 54 to 72
     - 36
   * - Standard-cell area (um2)
     - 13,420
     - 13,643
   * - SLVT share of cells
     - 5.6%
     - 5.6%

The worst path now::

    650.00  650.00 ^ input external delay
     35.89  685.89 ^ tuple_key[4] (in)
     25.26  711.15 ^ input1566/Y (BUFx12f_ASAP7_75t_SL)
      ...   fifteen gates of compare and select
     38.02 1042.57 ^ _168894_/Y (AND5x1_ASAP7_75t_SL)
    -29.29  940.71   library setup time
    -101.95   slack (VIOLATED)

Most of the TNS change is in paths from ``scan_en``, which the flow times at 1 GHz with the test
pins free and which sign-off times only in shift mode; the admission paths moved by a few
picoseconds. The check still needs about fifteen gates after the port buffer, which has about
230 ps. That is the open item of this stage: placed WNS is -102 ps, about 10% of the period, against
the goal of about 5%. What has not been tried is useful skew on the ``tuple_ready`` and
``charge_taken`` flip-flops once the clock tree exists (port registers may sit within 5% of
the period of the mean arrival), and a restructured admission check that moves the range
compare of all four lanes into fewer levels.

``make check-floorplan`` passes on this database (core 221.18 x 183.60 um, aspect 1.205,
utilization 48.2%, 15,060 scan flip-flops, pins in lane order).
