# Coriander-GBU

Coriander-GBU is the group-by aggregation unit of a columnar query accelerator. It takes four
tuples a cycle (32-bit key, 64-bit value) from a column scanner, folds equal keys within a beat,
and keeps SUM, COUNT and MIN or MAX per group in eight direct SRAM banks for a dense key range and
two hashed overflow banks for outliers. A drain pass streams the groups out on a 160-bit result
port, and an APB port holds configuration and status. The block is built flat in ASAP7 at
1.0 GHz with 22 `fakeregfile_128x64` macros.

![Layout](runs/gbu_layout.png)

The routed layout of run 11 (`make image`, drawn from `build/gbu/results/asap7/gbu/eco/6_final.odb`)
with its wiring hidden: a die of 225.5 x 187.9 um with the 22 register files in a north and a
south band, direct banks 0 to 3 and 4 to 7 from west to east, and each overflow bank's three
macros at the east end of its band. Colours show where each unit's registers are placed: capture
and admission at the west edge, the crossbar west of centre, the sampler in the middle, the
overflow banks' logic east of it, and the drain and APB registers at the east edge. Port markers
show the tuple stream on the west edge, result and APB on the east, `clk` and `rst_n` on the
north and the scan ports on the south. The ruler is 50 um.

## Status

**Signed off: SIGNOFF PASS at `gbu`** on the layout of run 11 (run 06's layout through the ECO,
`runs/11_eco_route_and_vt.rst`): 29 checks passed, none open, `signoff/pending` empty, and the
figures recorded in `runs/signoff.csv`. That layout was built stage by stage in one build folder
by the flow as of commit f046c30. The flow has changed since: the clock step of run 10 (SLVT
tree, useful skew for the clock-gate enables, scan order within windows), hold mended at its
causes (buffers on scan links and at load pins, margins), and an ECO that routes every net again
when its repair changed any (`runs/12_main_flow_closure.rst`, `runs/13_eco_full_route.rst`).
Run 14 is `make signoff` from a clean checkout of commit 01c7b07 with that flow
(`runs/14_clean_signoff.rst`); at this commit it had repeated run 12's figures up to global route
(setup -0.4 ps, hold +9.6 ps, the flow's estimates) and was in detailed routing. No layout of the
current flow is signed off yet, and no release has been made (below).

## RTL freeze

RTL freeze is declared at commit 8bfeb05 (the admission registers of run 05): 95,268 cells after
synthesis, and an outline of 48% utilization at an aspect ratio near 1.2, frozen in
`flow/config.mk` as a die of 225.504 x 187.920 um (42,376 um2) around a core of
221.184 x 183.600 um (40,609 um2). The RTL has not changed since.

## Targets and measured results

Figures marked run 11 come from the full `signoff run signoff/gbu.toml --record` on the layout of
run 11 (run 06's layout, RTL of commit 8bfeb05, through the ECO as committed with this file:
`flow/eco.tcl` unchanged since commit 1ca7f5e, and `flow/eco_vt.tcl`), recorded in
`runs/signoff.csv`; the project's own reports are from `make reports`, `make scan-shift` and
`make bank-table` on the same layout. That layout was built stage by stage in one build folder,
not from a clean checkout: the base flow's part was rebuilt from a clean checkout in run 09, the
ECO's part was not. Timing is at the slow corner (SS) for setup and the fast corner (FF) for
hold, on the extracted layout with propagated clocks; paths through the register files rest on
their typical-only Liberty view, so they are estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Main clock `clk` | 1.0 GHz, setup slack not negative at every corner | +9.5 ps at SS (worst `tuple_key[100]` to `u_admit.lane_above[3]`), +90.8 ps at TT, +138.4 ps at FF | sign-off `slack`, run 11 |
| Hold | not negative at every corner | +6.4 ps at FF, +15.5 ps at TT, +27.3 ps at SS, worst on scan links | sign-off `slack`, run 11 |
| Sustained rate, uniform keys over 1,024 groups, 5% outliers | at least 3.0 tuples a cycle | 3.59 | sign-off `bench` (`test=workload`) |
| Acceptance-to-write latency, direct banks | at most 8 cycles | 3 to 7 at every direct bank | `make latency`, `doc/bank_figures.rst` |
| Acceptance-to-write latency, overflow banks | at most 8 cycles | 4 to 8 | `make latency` |
| Standard cells | planned size 100,000 in the specification's limits | 95,246 after synthesis; 120,278 in the routed layout with taps, ties, tree and repair buffers | sign-off `size`, `make reports`, run 11 |
| Outline | 48% utilization, aspect near 1.2, frozen | die 225.504 x 187.920 um, core 221.184 x 183.600 um; 52.9% of the core in the routed layout | sign-off `goals`, `make reports`, run 11 |
| SLVT share | at most 25% of cells | 7.0% (670 cells swapped by the ECO's last step) | `make reports`, run 11 |
| Port-register skew | within 50 ps of the mean clock arrival at every corner | 45.8 ps at SS, 32.0 ps at TT, 25.7 ps at FF; 0 of 618 registers over | sign-off `clocks`, run 11 |
| Clock insertion at the flip-flops of `clk` | (figure only; the specification aims at 450 ps at SS) | mean 471.9 ps at SS, 271.7 ps at FF; 111.7 ps between earliest and latest at SS | `make reports`, run 11 |
| Clock slew at the registers | at most 60 ps at typical | 53.4 ps | sign-off `clocks`, run 11 |
| Slew and capacitance | Liberty's limits (320 ps) | 0 pins over at any corner; worst 315.9 ps at SS | sign-off `electrical`, run 11 |
| Static IR drop | at most 2.5% per rail, 50 VDD and 55 VSS feed points on M9 | 1.33% (9.3 mV) on VDD, 1.32% on VSS | sign-off `ir`, run 11 |
| Power on the workload | (figure only) | 97.3 mW at TT | sign-off `power`, run 11 |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; 0 DRC markers on the 88 windows drawn of the die's 437 (the deck did not run on the rest); every wire, via and pin of the database in the GDS | sign-off `routing`, `drc`, `lvs`, run 11 |
| Per-bank setup slack | from the routed database | crossbar to bank +189.1 ps or more, read to accumulate +108.3 ps or more, all ten banks | `make bank-table`, run 11 |
| Scan | 16 chains on `clk`, 1 on `pclk`, flushed through | 17 chains, 15,054 scan flops, no broken or inverted link | `make scan-shift`, run 11 |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.75% of lines, 99.76% of branches; 100% and 100% | sign-off `coverage`, `mutants` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record) | `signoff run signoff/gbu.toml --record`, run 11 |

## Closed and open

Closed:

- Specification, interface description, integration notes, design review table and per-bank
  figures (doc/), full RTL at 8 direct banks, reference model, self-checking bench, latency
  bench, four-state reset simulation; the function checks of `signoff` pass in CI with coverage
  and mutants.
- RTL freeze and the frozen outline, which the locked limits now hold too (die area, width and
  height).
- The flow from RTL to GDS (`make final`) and the ECO on its routed database (`make eco`). The
  clock step builds an SLVT tree, clocks the registers that launch the clock-gate enables up to
  three buffers earlier, orders each scan chain by clock arrival within windows of 64 flops and
  buffers the scan links under 10 ps of hold; global route's repair is preceded by hold buffers at
  the load pins that the resizer leaves. The ECO moves port registers outside their window,
  repairs hold misses and slew misses that a swap cannot mend, routes again only what that
  changed, and then swaps the cells on the last setup paths and the drivers near the slew limit
  to their SLVT twins, which keeps the routing. Runs 09 and 11 were made with the flow before
  these changes.
- Hand-off: `make views` (GDS, routed database, abstract LEF, Liberty at slow, fast and typical,
  each in a session of its own and written without the port driving cell, netlist, SPEF and the
  SDC of each mode), `make views-check` (each view read back by its tool), `make timing-reports`
  (two modes, three corners), `make ir-report`, `make pin-order` with `pin-order-check` (the
  west-edge table in `doc/pin_order_west.csv`), `make bank-table`.

Open:

- A signed-off layout of the current flow, and a clean-checkout `make signoff` of it: run 14 was
  in detailed routing at this commit. Run 12 (a clean checkout of 67d7857, moved to later commits
  as the clock stage and the ECO were changed) stopped in the ECO's incremental route on pins
  without access point, and run 13 (its ECO with a full route) was cut off by the machine's
  shut-down.
- The run time of `make signoff`, not yet measured end to end. Run 14's stages up to global route
  took 50 minutes and run 12's detailed route 2 h 15 min at 38 GB. The ECO routes again when the
  base layout misses hold, a port-register window, or slew by more than a swap can mend, and it
  routes every net (the incremental route stopped on pins without access point in runs 08, 10
  and 12); run 11's full route took 2 h 06 min. With the checks (39 min in run 09) the whole is an
  estimated 6 h 30 min against the aim of about 6 h.
- Release 1.0 (below).
- The figures of `make ir-report` (psm at the timer's default activity) are 3.4% on VDD at typical,
  above sign-off's 1.33% on the workload's activity; its worst VDD point is at the east edge,
  where the last VDD strap on M9 is 18 um further in than the last VSS strap. Not looked into.
- The crossbar's registers sit west of the die's centre (centre at x = 53.2 um), where the
  specification puts the crossbar at the centre; the per-bank slack shows no loss from it.

## Release 1.0

Not made. Release 1.0 needs `make signoff` and `make views` from a clean checkout of the release
commit, and `signoff run signoff/gbu.toml --release` passing on it; run 14 is the attempt at
it. The west-edge pin order awaits the scanner owners' acceptance, which the
project cannot give.

## Building

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, KLayout (with its Python module in `$PYTHON_EXE`), Verilator, Icarus Verilog and
ImageMagick's `convert` (for the picture). `make ci` is the test command: on a clean clone it took 15 min 21 s
beside the synthesis and placement of another flow run (`.ci/run`, commit 01c7b07), 16 min 33 s
beside a global route and an ECO route (commit a2ac317) and 12 min 27 s beside the hand-off
reports (commit 75c9fe3), with the function checks running beside the flow. `make signoff` builds the layout
from the RTL and runs every check; from a clean checkout that is the base flow (4 h 13 min at
eight threads in run 09, 2 h 31 min of it in detailed routing at 39 GB), the ECO (minutes when it
needs no new routing; about 2 h 30 min in run 11, whose full detailed route took 2 h 06 min at 39
GB) and the checks (39 min in run 09). Make `build/` a link to a scratch folder if the checkout should stay small.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: bench, mutants, coverage, latency, reset simulation, flow through global placement with its checks, and the early sign-off run. This is the test command. |
| `make signoff` | The layout from the RTL to GDS and its ECO, the scan shift simulation, the project's reports, the pin-order check, the latency bench, the reset simulation, and `signoff run --record` in full into `build/signoff/full`, which writes the run's figures to `runs/signoff.csv` |
| `make bench`, `make mutants`, `make coverage`, `make function` | the sign-off function checks alone |
| `make latency` | acceptance-to-write latency per bank for all ten banks |
| `make reset-xsim` | four-state reset simulation (Icarus) |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the base flow by stage, into `build/gbu`; a stage runs again when the content of its inputs changes |
| `make eco` | the ECO on the routed database (`flow/eco.tcl`, `flow/eco_vt.tcl`, variant `eco`): clock, repair, route (none, the changed nets, or every net, as the first two steps changed), threshold-voltage step, final report and GDS; this is the layout that sign-off and the views take |
| `make views`, `make views-check` | hand-off views in `build/gbu/views`, and each read back by its tool into `readback.log` |
| `make timing-reports`, `make ir-report` | timing of both modes at three corners and the static IR drop (psm, at the timer's default activity) into `build/gbu/reports/handoff` |
| `make pin-order`, `make pin-order-check`, `make pin-order-selftest` | the west-edge pin table `doc/pin_order_west.csv` from the final database, its comparison with the committed table, and the script's failure on bad databases |
| `make ci-place` | the flow through global placement, then the constraint, macro, supply, floorplan and scan checks |
| `make check-floorplan` | the floorplan and scan checks on the detail-placed database |
| `make scan-shift`, `make scan-shift-selftest` | shift through every chain of the final netlist; the self-test breaks three chains and expects exactly those to fail |
| `make reports` | utilization, Vt mix, clock insertion and port-register skew at both corners, and per-bank setup slack, on the final database with its SPEF |
| `make bank-table` | `doc/bank_figures.rst` from the latency log and the per-bank slack report |
| `make report-correlation` | setup and hold endpoint by endpoint between global route and the extracted layout |
| `make power-sources` | the feed points of the grid, which sign-off holds equal to `signoff/gbu_power.toml` |
| `make image` | the layout picture `runs/gbu_layout.png` |
| `make lint` | Verilator lint of the RTL |
| `make early` | `signoff run --early` on the globally placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `gbu` |
| `tb/` | reference model, sign-off bench, latency bench, macro model |
| `tests/` | four-state reset simulation, scan shift simulation, the pin-order script's bad inputs (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | flow configuration, floorplan, macro and pin placement, power grid, scan, placement and clock-tree hooks, the ECO, reports, checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface description, integration notes with the west-edge pin table, design review, per-bank figures |
| `runs/` | run table and records, the clock tree trial's patch, the layout picture, the sign-off record `signoff.csv` |
