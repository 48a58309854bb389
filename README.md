# Coriander-GBU

Coriander-GBU is the group-by aggregation unit of a columnar query accelerator. It takes four
tuples a cycle (32-bit key, 64-bit value) from a column scanner, folds equal keys within a beat,
and keeps SUM, COUNT and MIN or MAX per group in eight direct SRAM banks for a dense key range and
two hashed overflow banks for outliers. A drain pass streams the groups out on a 160-bit result
port, and an APB port holds configuration and status. The block is built flat in ASAP7 at
1.0 GHz with 22 `fakeregfile_128x64` macros.

![Layout](runs/gbu_layout.png)

The routed layout of run 06 (`make image`), which is the layout signed off: a die of
225.5 x 187.9 um with the register files in rows along the north and south edges, the tuple
stream entering on the west edge and the result and APB ports on the east edge, signal routing
on M2 to M7 between them. The picture is drawn from `build/gbu/results/asap7/gbu/base/6_final.odb`.

## RTL freeze

RTL freeze is declared at commit 8bfeb05 (the admission registers of run 05): 95,268 cells after
synthesis, and an outline of 48% utilization at an aspect ratio near 1.2, frozen in
`flow/config.mk` as a die of 225.504 x 187.920 um (42,376 um2) around a core of
221.184 x 183.600 um (40,609 um2). From here an RTL change needs a reason from a report, a
review or a failing test.

## Targets and measured results

Sign-off figures come from the full `signoff run signoff/gbu.toml` in `make signoff` from a
clean checkout of commit 409b0a1 (run 09), which rebuilt the layout of run 06 (RTL of commit
8bfeb05) unchanged; the sign-off configuration has not changed since. Runs 07 and 08 are ECOs on
that layout; run 07's own sign-off run is in `runs/07_eco.rst`, and run 08 has no routed layout. Timing is at
the slow corner (SS) for setup and the fast corner (FF) for hold, on the extracted layout with
propagated clocks; paths through the register files rest on their typical-only Liberty view, so
they are estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Main clock `clk` | 1.0 GHz, setup slack not negative at every corner | -35.2 ps at SS on 73 endpoints, into the overflow banks' clock-gate enables; run 07's ECO reached -28.6 ps on a layout not yet taken | runs/06, runs/07 |
| Hold | not negative at every corner | -13.7 ps at FF on 20 endpoints; run 07 met it at all corners (+12.4 ps at FF) | runs/06, runs/07 |
| Placed setup (trial netlist goal) | within about 5% of the period at SS | +2.83 ps after detailed placement | runs/06 |
| Sustained rate, uniform keys over 1,024 groups, 5% outliers | at least 3.0 tuples a cycle | 3.59 | bench `test=workload` (sign-off bench) |
| Acceptance-to-write latency, direct banks | at most 8 cycles | 3 to 7 at every direct bank | `make latency` |
| Acceptance-to-write latency, overflow banks | at most 8 cycles | 4 to 8 | `make latency` |
| Standard cells | planned size 100,000 in the specification's limits | 95,246 after synthesis; 120,014 in the routed layout with taps, ties, tree and repair buffers | sign-off `size`, `make reports` (runs/06) |
| Outline | 48% utilization, aspect near 1.2, frozen | die 225.504 x 187.920 um, core 221.184 x 183.600 um; 52.8% of the core in the routed layout | runs/06 |
| SLVT share | at most 25% of cells | 6.1% | `make reports` (runs/06) |
| Port-register skew | within 50 ps of the mean clock arrival at every corner | 64.2 ps at SS, 7 of 618 registers over; run 07: 46.8 ps | sign-off `clocks`, runs/07 |
| Clock slew at the registers | at most 60 ps at typical | 57 ps | sign-off `clocks` |
| Slew | Liberty's and the SDC's limits (320 ps) | 23 pins over at SS, worst 437 ps | sign-off `electrical` |
| Static IR drop | at most 2.5% per rail, 50 VDD and 55 VSS feed points on M9 | 1.33% (9.3 mV) | sign-off `ir` |
| Power on the workload | (figure only) | 97.2 mW, 75.5 mW of it the register files' stated power | sign-off `power` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers on the 88 windows drawn of 437, every pin on its net | sign-off `routing`, `drc`, `lvs` |
| Per-bank setup slack | from the routed database | crossbar to bank +186.7 ps or more, read to accumulate +106.4 ps or more, all ten banks | `make reports` (runs/06) |
| Scan | 16 chains on `clk`, 1 on `pclk`, flushed through | 17 chains, 15,054 scan flops, no broken or inverted link | `make scan-shift` (runs/06) |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.75% of lines, 99.76% of branches; 100% and 100% | sign-off `coverage`, `mutants` |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN (27 passed; open: slack, clocks and electrical, each in `signoff/pending`) | `make signoff` from a clean checkout (runs/09) |

## Status

The figures above come from runs 06 to 09 (RTL of commit 8bfeb05); the status is that of the
commit that carries this file.

Closed:

- Specification, interface description, integration notes and design review table (doc/), full
  RTL at 8 direct banks, reference model, self-checking bench, latency bench, four-state reset
  simulation; function checks of `signoff` pass in CI with coverage and mutants.
- RTL freeze (above). The outline is frozen in `flow/config.mk`.
- The flow from RTL to GDS: scan stitching and reordering after the tree, the project's clock
  tree settings and timing repair after the SDC is read again, routing on M2 to M7 with the grid on
  M8 and M9, fill and GDS. `make signoff` rebuilds it and runs `signoff` in full and the
  project's own checks (scan shift, reports, latency, reset simulation). Run 09 did so from a
  clean checkout of commit 409b0a1 in 4 h 52 min: the same layout as run 06 (equal stage metrics,
  netlists, DEF and GDS geometry) and SIGNOFF OPEN with every open item pending.
- The whole `signoff` run on the routed layout: every check but slack, clocks and electrical
  passes, including routing, DRC, LVS, equivalence, the RTL comparison, gate-level simulation,
  crossings, power and IR.
- Hand-off views: `make views` writes an abstract LEF and a Liberty model for each corner, each
  corner in a session of its own, beside the final netlist, SPEF and GDS (`build/gbu/views`).

Open:

- Setup at SS (-35.2 ps), hold (-13.7 ps at FF), the port-register skew (64.2 ps) and 23 slew
  misses on the signed-off layout, each in `signoff/pending`. The ECO stage (`make eco`,
  `flow/eco.tcl`) mended hold and the skew and took setup to -28.6 ps in run 07, whose layout
  lost the router's patches to an extraction made before the database was written. Run 08 added
  useful skew for the registers that launch the setup misses (the overflow banks' pair index,
  clocked one buffer earlier), sizing of the drivers of the nets over the slew limit, and an
  incremental route: by the resizer's estimate setup reached +2.6 ps, hold +15.0 ps and no net was
  over its slew limit, but the detailed router stopped in its third iteration on a pin without an
  access point (DRT-1231). The step now also reroutes the nets of the changed cells' neighbours;
  the route has not been run again, so no ECO layout is signed off yet.
- `runs/signoff.csv` records the figures of the signed-off layout; the `record` check compares
  later runs with it.
- `make ci` took 17 minutes on a clean clone with the machine otherwise idle (1044 s), and 23
  minutes beside a sign-off run (commit bee5cba), above the 20-minute aim; most of it is global
  placement.

## Building

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
KLayout, Verilator, Icarus Verilog and ImageMagick's `convert` (for the picture). `make ci` took
17 to 23 minutes on 15 cores from a clean clone, most of it in global placement. `make signoff`
rebuilds the layout from the RTL: from a clean checkout (run 09) the stages took 4 h 13 min at
eight threads, 2 h 31 min of it in detailed routing with a peak of 39 GB of memory, and the
checks and the `signoff` run 39 minutes more. Make `build/` a link to a scratch
folder if the checkout should stay small.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: bench, mutants, coverage, latency, reset simulation, flow through global placement with its checks, and the early sign-off run. This is the test command. |
| `make signoff` | The layout from the RTL to GDS, the scan shift simulation, the project's reports, the latency bench, the reset simulation, and `signoff run` in full into `build/signoff/full` |
| `make bench`, `make mutants`, `make coverage`, `make function` | the sign-off function checks alone |
| `make latency` | acceptance-to-write latency per bank for all ten banks |
| `make reset-xsim` | four-state reset simulation (Icarus) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow by stage, into `build/gbu`; a stage runs again when the content of its inputs changes |
| `make eco` | the ECO on the routed database (`flow/eco.tcl`, variant `eco`): port-register skew and useful skew, slew, setup and hold, an incremental route, the final report and the GDS; not yet part of `make signoff` |
| `make views` | hand-off views in `build/gbu/views`: abstract LEF, Liberty for each corner, netlist, SPEF, GDS |
| `make ci-place` | the flow through global placement, then the constraint, macro, supply, floorplan and scan checks |
| `make check-floorplan` | the floorplan and scan checks on the detail-placed database |
| `make scan-shift`, `make scan-shift-selftest` | shift through every chain of the final netlist; the self-test breaks three chains and expects exactly those to fail |
| `make reports` | utilization, Vt mix, clock insertion and port-register skew at both corners, and per-bank setup slack, on the final database with its SPEF |
| `make power-sources` | the feed points of the grid, which sign-off holds equal to `signoff/gbu_power.toml` |
| `make image` | the layout picture `runs/gbu_layout.png` |
| `make lint` | Verilator lint of the RTL |
| `make early` | `signoff run --early` on the globally placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `gbu` |
| `tb/` | reference model, sign-off bench, latency bench, macro model |
| `tests/` | four-state reset simulation, scan shift simulation |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | flow configuration, floorplan, macro and pin placement, power grid, scan, placement and clock-tree hooks, the ECO, reports, checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface description, design review |
| `runs/` | run table and records, the layout picture, the sign-off record `signoff.csv` |
