# Coriander-GBU

Coriander-GBU is the group-by aggregation unit of a columnar query accelerator. It takes four
tuples a cycle (32-bit key, 64-bit value) from a column scanner, folds equal keys within a beat,
and keeps SUM, COUNT and MIN or MAX per group in eight direct SRAM banks for a dense key range and
two hashed overflow banks for outliers. A drain pass streams the groups out on a 160-bit result
port, and an APB port holds configuration and status. The block is built flat in ASAP7 at
1.0 GHz with 22 `fakeregfile_128x64` macros.

![Layout](runs/gbu_layout.png)

The routed layout of run 14 (`make image`, drawn from `build/gbu/results/asap7/gbu/eco/6_final.odb`)
with its wiring hidden: a die of 225.5 x 187.9 um with the 22 register files in a north and a
south band, direct banks 0 to 3 and 4 to 7 from west to east, and each overflow bank's three
macros at the east end of its band. Colours show where each unit's registers are placed: capture
and admission at the west edge, the crossbar west of centre, the sampler in the middle, the
overflow banks' logic east of it, and the drain and APB registers at the east edge. Port markers
show the tuple stream on the west edge, result and APB on the east, `clk` and `rst_n` on the
north and the scan ports on the south. The ruler is 50 um.

## Status

**Not signed off.** `make signoff` from a clean checkout of commit 01c7b07 (run 14,
`runs/14_clean_signoff.rst`) ends **SIGNOFF FAIL at `gbu`**: 26 checks passed, and three
failed, each by one path or one net:

| Check | Item | Figure | Limit |
|---|---|---|---|
| `slack` | setup, mode `func`, SS | -10.7 ps, 3 endpoints (-24.6 ps in all), `tuple_key[4]` to `u_admit.lane_above[0]` | 0 |
| `clocks` | clock slew at the registers, TT | 88.4 ps at `u_drain.read_source[3]`, 1 of 15,062 clock pins | 60 ps |
| `electrical` | slew, FF | 10 pins over, worst 330.5 ps, all loads of one net (`net14684`) | 320 ps |

Hold, the port-register window, routing, DRC (on the 88 windows drawn of 437), LVS,
equivalence, the gate-level bench, IR drop and the outline pass. `signoff/pending` is empty, so
these three are failures, not open items. The causes as far as they were read are in the run's
record: the ECO reads the functional constraints before the parasitics, so its port budgets
count from another reference register than sign-off's and it timed the failing admission inputs
at +13.9 ps (every cell on the worst of them is SLVT already, so a swap cannot mend that one); the ECO leaves slew misses of up to 10 ps to a threshold-voltage swap that has nothing
to swap on an SLVT driver; and nothing in the flow checks the clock slew at the registers against the 60 ps
limit. A layout of an earlier flow (run 11, built stage by stage in one folder, not from a clean
checkout) passed sign-off; that build no longer exists, and the committed flow does not build it.
No release has been made (below).

## RTL freeze

RTL freeze is declared at commit 8bfeb05 (the admission registers of run 05): 95,268 cells after
synthesis, and an outline of 48% utilization at an aspect ratio near 1.2, frozen in
`flow/config.mk` as a die of 225.504 x 187.920 um (42,376 um2) around a core of
221.184 x 183.600 um (40,609 um2). The RTL has not changed since.

## Targets and measured results

Figures marked run 14 come from `make signoff` on a clean checkout of commit 01c7b07 (RTL of
commit 8bfeb05; the flow as committed with this file), whose full `signoff run signoff/gbu.toml
--record` wrote `runs/signoff.csv`; the project's own reports are from the same `make signoff`
(`make reports`, `make scan-shift`, `make latency`). Timing is at the slow corner (SS) for setup
and the fast corner (FF) for hold, on the extracted layout with propagated clocks; paths through
the register files rest on their typical-only Liberty view, so they are estimates.

| Target | Requirement | Measured | Met | Source |
|---|---|---|---|---|
| Main clock `clk` | 1.0 GHz, setup slack not negative at every corner | -10.7 ps at SS (3 endpoints, `tuple_key[4]` to `u_admit.lane_above[0]`), +68.9 ps at TT, +115.5 ps at FF | no | sign-off `slack`, run 14 |
| Hold | not negative at every corner | +7.7 ps at FF, +15.4 ps at TT, +24.9 ps at SS | yes | sign-off `slack`, run 14 |
| Sustained rate, uniform keys over 1,024 groups, 5% outliers | at least 3.0 tuples a cycle | 3.59 | yes | sign-off `bench` (`test=workload`), run 14 |
| Acceptance-to-write latency, direct banks | at most 8 cycles | 3 to 7 at every direct bank | yes | `make latency`, run 14 |
| Acceptance-to-write latency, overflow banks | at most 8 cycles | 4 to 8 | yes | `make latency`, run 14 |
| Standard cells | planned size 100,000 in the specification's limits | 95,246 after synthesis; 110,782 in the routed layout with taps, ties, tree and repair buffers | yes | sign-off `size`, `make reports`, run 14 |
| Outline | 48% utilization, aspect near 1.2, frozen | die 225.504 x 187.920 um, core 221.184 x 183.600 um; 51.2% of the core in the routed layout | yes | sign-off `goals`, `make reports`, run 14 |
| SLVT share | at most 25% of cells | 10.8% | yes | `make reports`, run 14 |
| Port-register skew | within 50 ps of the mean clock arrival at every corner | 43.8 ps at SS, 33.0 ps at TT, 27.5 ps at FF; 0 of 617 registers over | yes | sign-off `clocks`, run 14 |
| Clock insertion at the flip-flops of `clk` | (figure only; the specification aims at 450 ps at SS) | mean 407.5 ps at SS, 251.5 ps at FF; 127.0 ps between earliest and latest at SS | | `make reports`, run 14 |
| Clock slew at the registers | at most 60 ps at typical | 88.4 ps at one register (`u_drain.read_source[3]`); every other register under 60 ps | no | sign-off `clocks`, run 14 |
| Slew and capacitance | Liberty's limits (320 ps) | 10 pins over at FF (worst 330.5 ps, one net); none at SS or TT; capacitance within limits | no | sign-off `electrical`, run 14 |
| Static IR drop | at most 2.5% per rail, 50 VDD and 55 VSS feed points on M9 | 1.38% (9.65 mV) on VDD, 1.10% on VSS | yes | sign-off `ir`, run 14 |
| Power on the workload | (figure only) | 98.8 mW at TT | | sign-off `power`, run 14 |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; 0 DRC markers on the 88 windows drawn of the die's 437 (the deck did not run on the rest); every pin and port on its net in the GDS | yes | sign-off `routing`, `drc`, `lvs`, run 14 |
| Per-bank setup slack | from the routed database | crossbar to bank +198.1 ps or more, read to accumulate +119.9 ps or more, all ten banks | yes | `make bank-table` (`doc/bank_figures.rst`), run 14 |
| Scan | 16 chains on `clk`, 1 on `pclk`, flushed through | 17 chains, 15,054 scan flops, no broken or inverted link | yes | `make scan-shift`, run 14 |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.75% of lines, 99.76% of branches; 100% and 100% | yes | sign-off `coverage`, `mutants`, run 14 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record) | no | `make signoff`, run 14 |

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
  repairs hold misses and slew misses that a swap cannot mend, routes every net again when that
  changed any, and then swaps the cells on the last setup paths and the drivers near the slew limit
  to their SLVT twins, which keeps the routing. Runs 09 and 11 were made with the flow before
  these changes. Run 14 built it end to end from a clean checkout; its global route and detailed
  route repeat run 12's figures exactly at eight threads.
- Hand-off: `make views` (GDS, routed database, abstract LEF, Liberty at slow, fast and typical,
  each in a session of its own and written without the port driving cell, netlist, SPEF and the
  SDC of each mode), `make views-check` (each view read back by its tool), `make timing-reports`
  (two modes, three corners), `make ir-report`, `make pin-order` with `pin-order-check` (the
  west-edge table in `doc/pin_order_west.csv`, which run 14's `make signoff` found equal to its
  layout), `make bank-table`. Run 14's views read back 8 of 8.
- The run time of `make signoff` from a clean checkout: 5 h 15 min in run 14 (base flow 2 h 42
  min, of it the detailed route 1 h 45 min at 38 GB; ECO 2 h 6 min, of it its full route 1 h 46 min at 38 GB; the
  project's checks and sign-off 28 min), inside the aim of about 6 h. Two detailed routes make
  up two thirds of it; the ECO routes every net again whenever its repair changed any (the
  incremental route stopped on pins without access point in runs 08, 10 and 12).

Open:

- Sign-off of the current flow's layout: run 14 fails three checks by one path or one net each
  (Status). What each needs, from its record: every ECO step to read the functional constraints
  after the SPEF, so that `at_mean_arrival` takes the reference register that sign-off takes
  (read before the SPEF, it takes another one, and the ECO saw the admission inputs at +13.9 ps
  where sign-off has -10.7 ps; the threshold-voltage step does so from commit 8d3abb9, and on
  run 14's route database it then mended two of the three paths in part, to -2.5 and +0.3 ps in
  a probe, but not the worst, whose cells are all SLVT; `flow/eco.tcl` does not yet), and the
  admission registers' clock or input logic changed; slew repair in the ECO's
  repair step for every miss on an SLVT driver, whatever its size, and at the fast corner; a
  check of the clock slew at the registers after the tree and after the ECO's route, with the
  flip-flop on the branch net `clknet_3_0_0_u_drain.drain_clk` moved to a leaf. All but the
  first change the routing, so together they cost a new ECO route of about 2 h.
- Hold at the chain heads. On the base layout the first flip-flop of each chain misses hold from
  its `scan_in` pin (-11.2 ps at FF), which the ECO mends with buffers; the flow's constraints
  after the tree take the tuple inputs 10 ps earlier for hold, but not `scan_in`.
- Release 1.0 (below).
- The figures of `make ir-report` (psm at the timer's default activity) are 3.15% on VDD at
  typical in run 14 (3.4% in run 11), above sign-off's 1.38% on the workload's activity; its worst
  VDD point is at the east edge (219.2, 19.1 um, a register file of overflow bank 1), where the
  last VDD strap on M9 is 18 um further in than the last VSS strap. Not looked into.
- The crossbar's registers sit west of the die's centre (centre at x = 53.2 um in the
  layouts of runs 11 and 14), where the specification puts the crossbar at the centre; the per-bank slack shows no
  loss from it.

## Release 1.0

Not made. Release 1.0 needs SIGNOFF PASS from `make signoff` and `make views` on a clean checkout
of the release commit, and `signoff run signoff/gbu.toml --release` passing on it; run 14, the
attempt at it, ended SIGNOFF FAIL, so `--release` was not run. The west-edge pin order awaits the
scanner owners' acceptance, which the project cannot give.

## Building

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, KLayout (with its Python module in `$PYTHON_EXE`), Verilator, Icarus Verilog and
ImageMagick's `convert` (for the picture). `make ci` is the test command: on a clean clone (`.ci/run`) it took
15 min 21 s beside the synthesis and placement of another flow run (commit 01c7b07) and 13 min
41 s beside the final report and the ECO's first steps of run 14 (commit dfa2c56), with the
function checks running beside the flow. `make signoff` builds the layout from the RTL and runs
every check; from a clean checkout it took 5 h 15 min at eight threads in run 14: the base flow
2 h 42 min (its detailed route 1 h 45 min at 38 GB), the ECO 2 h 6 min (its full detailed route
1 h 46 min at 38 GB) and the checks with sign-off 28 min. Make `build/` a link to a scratch folder if the checkout should stay small.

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
