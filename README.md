# Coriander-GBU

Coriander-GBU is the group-by aggregation unit of a columnar query accelerator. It takes four
tuples a cycle (32-bit key, 64-bit value) from a column scanner, folds equal keys within a beat,
and keeps SUM, COUNT and MIN or MAX per group in eight direct SRAM banks for a dense key range and
two hashed overflow banks for outliers. A drain pass streams the groups out on a 160-bit result
port, and an APB port holds configuration and status. The block is built flat in ASAP7 at
1.0 GHz with 22 `fakeregfile_128x64` macros.

![Placed design](runs/gbu_place.png)

The picture is the placed design of run 03 (macro bands north and south, bank logic coloured
by unit). The design is not routed and not signed off.

## Targets and measured results

Figures come from commit 8ad510e unless the run says otherwise. "Placed" figures use placement
parasitics at the slow corner (SS, 0.63 V, 100 C) with ideal clocks.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Main clock | 1.0 GHz at SS | placed WNS see below | runs/03 |
| Sustained rate, uniform keys over 1,024 groups, 5% outliers | at least 3.0 tuples a cycle | 3.59 | bench `test=workload` |
| Acceptance-to-write latency, direct banks | at most 8 cycles, farthest bank equal to nearest | 3 to 7 at every direct bank | `make latency` |
| Acceptance-to-write latency, overflow banks | at most 8 cycles | 4 to 7 | `make latency` |
| Standard cells | about 50,000 (estimate); locked plan 100,000 | 90,056 after synthesis | runs/01 |
| Utilization at the floorplan | 48% | 48.6% | runs/02 |
| Outline aspect ratio | 1.0 to 1.25, wider east-west | 1.21 (219.89 x 181.44 um core) | runs/02 |
| SLVT share | at most 25% of cells | not measured yet | |
| Static IR drop | at most 2.5% per rail | not run yet | |
| Per-bank setup slack, crossbar and accumulate | report from the routed database | not routed yet | |
| Sign-off | SIGNOFF PASS | functional checks pass (lock, design, bench, mutants, coverage); layout checks not run | |

## Status

Closed:

- Specification, interface description and design review table (doc/).
- Full RTL at 8 direct banks, reference model, self-checking bench with twelve runs, latency
  bench and four-state reset simulation.
- `signoff run --only lock,design,bench,mutants,coverage` passes (mutants 30 of 30 and 20 of 20
  on the default draw; 99.7% of lines and branches).
- Floorplan, macro placement, pin order, power grid, scan flip-flop swap and placement scripts.

Open:

- Placed setup timing at 1.0 GHz (see runs/).
- Scan stitching and the scan shift simulation, clock tree, routing, GDS, and the full sign-off
  run with power and IR. None of these has been run, so the layout, timing, power and deck
  checks of `signoff` have no result yet.
- RTL freeze has not been declared.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus
Verilog. Make `build/` a link to a scratch folder if the checkout should stay small.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: bench, mutants, latency, reset simulation, flow through global placement with its checks, and the early sign-off run. This is the test command. |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off mutant and coverage checks |
| `make latency` | acceptance-to-write latency per bank for all ten banks |
| `make reset-xsim` | four-state reset simulation (Icarus) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, into `build/gbu` |
| `make ci-place` | the flow through global placement, then the constraint, macro, supply, floorplan and scan checks |
| `make early` | `signoff run --early` on the globally placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `gbu` |
| `tb/` | reference model, sign-off bench, latency bench, macro model |
| `tests/` | four-state reset simulation |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | flow configuration, floorplan, macro and pin placement, power grid, scan and placement hooks, checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface description, design review |
| `runs/` | run table and records |
