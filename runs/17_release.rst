Release 1.0.1: the hand-off views and reports of release 1.0's layout
=====================================================================

Release 1.0.1 is commit 61e79ba. It changes the hand-off views, the hand-off reports and the
documents, and no input of the layout or of sign-off: the RTL, the testbench, the constraints, the
flow's stage inputs and ``signoff/`` are those of release 1.0 (commit 509ae77). The run took run
16's build folder, a clean clone of 509ae77 built from an empty folder, and moved its checkout to
61e79ba. make's content stamps (``build/gbu/stamps/*.sha``) were made again and came out equal,
so no stage ran. The views and reports below were made in that folder from run 16's
``build/gbu/results/asap7/gbu/eco/6_final.odb`` and its SPEF, on 2026-12-26 (UTC).

What changed
------------

- Each mode's hand-off SDC stands alone. It is the committed mode SDC with the reference of the
  port budgets written out as a register's clock pin (``u_xbar.g_slot[1].g_lane[1].minmax[0]`` for
  ``clk``, ``u_csr.prdata[13]`` for ``pclk``), chosen as the register nearest the mean arrival at
  the three corners together, and it sources nothing (``flow/write_handoff_sdc.tcl``).
- The Liberty models carry ``VDD`` and ``VSS`` as ``pg_pin`` groups with a ``voltage_map`` at each
  corner's voltage, related supplies on every signal pin, and a header on the typical-only
  register files (``flow/liberty_supplies.py``). Their arcs and tables are release 1.0's.
- ``make views-check`` reads back 12 views. It times each mode at each corner in OpenSTA from the
  hand-off SDC, with the sign-off tool's library out of reach (a mount namespace with an empty
  folder over it), and compares worst setup and hold with sign-off's report.
- ``make ir-report`` gives two cases: the activity of sign-off's workload run, with each register
  file at its Liberty power plus 2.5 mW as sign-off charges it, and the timer's default activity.
- The design review's covered-by entries name run 16's figures, and the gate-level bench, which
  the table still called not run, passed in run 16.
- ``make power-table`` writes the power breakdown of run 16 (``runs/16_power_breakdown.rst``).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From, to
   * - ``make views`` (``-o build/gbu/eco.done``, so that make takes the ECO's layout as built)
     - 18:43:48, about 18:53 (the last view written at 18:52)
   * - ``make views-check``, ``make timing-reports``, ``make ir-report``
     - to 19:16:02
   * - ``signoff run signoff/gbu.toml --release`` (into ``build/signoff/gbu``)
     - 19:16:02, 19:48:29

The sign-off run shared the machine with other runs (load average about 20 on 15 cores). Its
routing check took 1,737 s of its 32 minutes.

Results
-------

``signoff run --release`` on commit 61e79ba::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tuples_per_cycle=3.59 synth_cells=95246 die_area_um2=42377 core_area_um2=40609 cell_area_um2=14429 wire_length_um=8.1949e+05 power_mw=98.739 period_ns=1 setup_slack_ns=0.008058 hold_slack_ns=0.005898 timed_endpoints=64582 exceptions=16 excepted_endpoints=1276 max_delays_ns=1
    SIGNOFF PASS gbu: 30 passed; not applicable: frozen, antenna, levels, faults

``make views-check``: ``PASS`` on all 12 parts (netlist in each mode at each corner, Liberty at
each corner, LEF, database, GDS; ``build/gbu/views/readback.log``). The hand-off SDCs against
sign-off (``runs/17_handoff_sdc.txt``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off SDC
     - Setup, sign-off
     - Hold, hand-off SDC
     - Hold, sign-off
   * - func SS
     - 8.04
     - 8.06
     - 20.40
     - 20.40
   * - func TT
     - 83.07
     - 84.58
     - 12.86
     - 12.86
   * - func FF
     - 126.66
     - 126.62
     - 5.90
     - 5.90
   * - shift, every corner
     - equal
     - 224.16, 458.62, 590.36
     - equal
     - 20.40, 12.86, 5.90

The functional setup figures differ because the worst path starts at ``tuple_key[4]``, whose
budget counts from the reference pin, and sign-off, one corner at a time, takes another register
at each corner (1.5 ps later at TT on the late side).

``make timing-reports`` repeated run 16's figures (func setup 8.1, 126.6, 84.6 ps and hold 20.4,
5.9, 12.9 ps at SS, FF, TT; shift hold 20.4, 5.9, 12.9 ps). ``make ir-report`` gave the figures
of ``runs/17_ir_report.txt``: on the workload 1.40% on VDD and 1.21% on VSS at typical (sign-off
1.37% and 1.09%), at the default activity 3.15% on VDD at typical and 3.79% on VDD and 2.66% on
VSS at slow.

Not checked: the views in any tool other than OpenSTA, Yosys, OpenROAD and KLayout; a port
budget wrong by less than the read-back's 2 ps tolerance.
