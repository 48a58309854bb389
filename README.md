# Coriander-GBU

Coriander-GBU is the group-by aggregation unit of a columnar query accelerator. It takes four
tuples a cycle (32-bit key, 64-bit value) from a column scanner, folds equal keys within a beat,
and keeps SUM, COUNT and MIN or MAX per group in eight direct SRAM banks for a dense key range and
two hashed overflow banks for outliers. A drain pass streams the groups out on a 160-bit result
port, and an APB port holds configuration and status. The block is built flat in ASAP7 at
1.0 GHz with 22 `fakeregfile_128x64` macros.

![Placed design](runs/gbu_place.png)

The picture is the placed design of run 04 (`make image`): register-file macros in a north and
a south band, standard cells in grey. The design is placed, not routed, and not signed off.

## Targets and measured results

Figures come from commit 2f1ff91 (the RTL of f8a01ae and the flow of run 04) unless the row
says otherwise. "Placed" figures use placement parasitics at the slow corner (SS, 0.63 V,
100 C) with ideal clocks, and paths through the register files rest on their typical-only
Liberty view with a 10% derate, so they are estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Main clock | 1.0 GHz at SS | placed WNS -102 ps, all of it in the 37 paths from the tuple pins through the admission check; every register-to-register path meets | runs/04 |
| Sustained rate, uniform keys over 1,024 groups, 5% outliers | at least 3.0 tuples a cycle | 3.59 | bench `test=workload` |
| Acceptance-to-write latency, direct banks | at most 8 cycles, farthest bank equal to nearest | 3 to 7 at every direct bank | `make latency` |
| Acceptance-to-write latency, overflow banks | at most 8 cycles | 4 to 8 | `make latency` |
| Standard cells | about 50,000 (first estimate); planned size in the specification's limits 100,000 | 90,056 after synthesis | runs/01 |
| Utilization | 48% at the floorplan | 48.2% at the floorplan check of run 04 | runs/04 |
| Outline | rectangle, aspect 1.0 to 1.25, wider east-west | 221.18 x 183.60 um core, aspect 1.205 (not frozen) | runs/04 |
| SLVT share | at most 25% of cells | 5.6% of placed cells (a query on the run 04 database; the project's own check is not written yet) | runs/04 |
| Static IR drop | at most 2.5% per rail | not run | |
| Per-bank setup slack, crossbar and accumulate | from the routed database | not routed; at placement in run 03b, crossbar to bank +259 to +452 ps and read to accumulate +79 to +182 ps | runs/03 |
| Sign-off | SIGNOFF PASS | functional checks pass (lock, design, bench, mutants, coverage) and the early run passes on the placed design; layout, timing, power and deck checks not run | |

## Status

Closed:

- Specification, interface description, integration notes and design review table (doc/),
  including the cases of the second review of the plan, each with a directed test.
- Full RTL at 8 direct banks, reference model, self-checking bench with twelve runs, latency
  bench and four-state reset simulation.
- `signoff run --only lock,design,bench,mutants,coverage` passes (mutants 30 of 30 and 20 of 20
  on the default draw; 99.7% of lines and 99.8% of branches).
- Floorplan, macro placement, pin order, power grid, scan flip-flop swap and placement scripts,
  with a check of the floorplan and scan targets.

Open:

- Placed setup at 1.0 GHz: -102 ps on the admission check, against the goal of about -50 ps at
  placement (runs/04 says what is left to try). It stands in `signoff/pending`.
- Scan stitching and the scan shift simulation, clock tree, hold repair, routing, GDS, the
  hand-off views and the full sign-off run with power and IR. None of these has been run, so the
  layout, timing, power and deck checks of `signoff` have no result yet, and `make signoff` does
  not exist yet.
- RTL freeze has not been declared, and the outline is not frozen.

## Building

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator and Icarus Verilog. `make ci` takes about 25 minutes on 15 cores, most of it in global
placement. Make `build/` a link to a scratch folder if the checkout should stay small.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: bench, mutants, latency, reset simulation, flow through global placement with its checks, and the early sign-off run. This is the test command. |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off mutant and coverage checks |
| `make latency` | acceptance-to-write latency per bank for all ten banks |
| `make reset-xsim` | four-state reset simulation (Icarus) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, into `build/gbu` |
| `make ci-place` | the flow through global placement, then the constraint, macro, supply, floorplan and scan checks |
| `make check-floorplan` | the floorplan and scan checks on the detail-placed database |
| `make image` | the placement picture `runs/gbu_place.png` (needs ImageMagick's `convert`) |
| `make lint` | Verilator lint of the RTL |
| `make early` | `signoff run --early` on the globally placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `gbu` |
| `tb/` | reference model, sign-off bench, latency bench, macro model |
| `tests/` | four-state reset simulation |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | flow configuration, floorplan, macro and pin placement, power grid, scan and placement hooks, checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface description, design review |
| `runs/` | run table and records |
