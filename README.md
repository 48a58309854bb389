# Coriander-GBU

Coriander-GBU is the group-by aggregation unit of a columnar query accelerator. It takes four
tuples a cycle (32-bit key, 64-bit value) from a column scanner, folds equal keys within a beat,
and keeps SUM, COUNT and MIN or MAX per group in eight direct SRAM banks for a dense key range and
two hashed overflow banks for outliers. A drain pass streams the groups out on a 160-bit result
port, and an APB port holds configuration and status. The block is built flat in ASAP7 at
1.0 GHz with 22 `fakeregfile_128x64` macros.

![Layout](runs/gbu_layout.png)

The routed layout of run 27, main's signed-off layout (drawn from
`build/gbu/results/asap7/gbu/eco/6_final.odb` by `flow/layout_image.tcl` and reduced to 32
colours, as `make image` does) with its wiring hidden: a die of 225.5 x 187.9 um with the 22
register files in a north and a south band, direct banks 0 to 3 and 4 to 7 from west to east,
and each overflow bank's three macros at the east end of its band. Colours show where each
unit's registers are placed: capture and admission at the west edge, the crossbar west of
centre, the sampler in the middle, the overflow banks' logic east of it, and the drain and APB
registers at the east edge. Port markers show the tuple stream on the west edge, result and APB
on the east, `clk` and `rst_n` on the north and the scan ports on the south. The ruler is 50 um.

## Status

**Main is signed off: run 27's layout ends SIGNOFF PASS at `gbu` (29 passed; not applicable:
frozen, antenna, levels, faults, record).** It carries all six repairs below and the power work
of release 1.1. Its flow is that of commit 3e2d48b; the commits after it change only records
and this file. Its base layout was built by `make signoff` from an empty folder in a clean clone
(run 26, commit 67383aa), and `make signoff` in the same folder at commit 3e2d48b kept those
base stages, whose inputs' content the later commits do not change, and ran the ECO again
from its clock step (`runs/27_eco_rerun.rst`). A clean checkout's `make signoff` builds the
same stages from the same inputs; in one go from an empty folder it takes about 7 h on the
machines of runs 24 to 27 (Building). Its sign-off figures (`signoff run --record`, committed
in `runs/signoff.csv`):

| Figure | Limit or goal | Run 27 |
|---|---|---|
| Setup | not negative at every corner | +4.97 ps at SS (`tuple_key[99]` to `u_admit.lane_above[3]`), +89.4 ps at TT, +135.5 ps at FF; output paths +20.0 ps at SS (`tuple_ready`) |
| Hold | not negative at every corner | +8.12 ps at FF (a scan link), +14.5 ps at TT, +21.6 ps at SS |
| Port-register skew | at most 50 ps from the mean clock arrival | 29.2 ps at SS, 23.8 ps at TT, 21.0 ps at FF; 0 of 632 registers over |
| Clock slew at the registers | at most 60 ps at TT | 45.9 ps (`u_cdc.acknowledge_out`) |
| Slew and capacitance | Liberty's limits (320 ps) | 287.4 ps at SS at worst; no pin over at any corner |
| Static IR drop | at most 2.5% per rail | 1.26% on VDD, 1.10% on VSS |
| Standard-cell power on the workload at TT | goal at most 20.89 mW (release 1.0's 23.21 mW less 10%) | 16.72 mW (92.25 mW with the register files) |
| Sustained rate | at least 3.0 tuples a cycle | 3.59 |
| Routing, DRC, LVS | clean | 0 router violations; the deck's 258 rules pass; every pin and port on its net in the GDS |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.75% of lines, 99.30% of branches; 96.7% and 95.0% of mutants |
| Size | planned 100,000 cells | 97,907 after synthesis; 105,991 placed; 51.4% of the core |

The margins are small: setup +4.97 ps at SS and hold +8.12 ps at FF. Main is not released as
1.1: `make views`, the hand-off reports and `signoff run --release` were not run on this layout,
and the figures in the tables further down (Targets and measured results) are still release
1.0's (run 16) unless they name another run.

Release 1.0 (commit 509ae77) was signed off and released, with its hand-off views and reports
re-issued as release 1.0.1 (commit 61e79ba) on the same layout.

Releases 1.0 and 1.0.1 carry four faults of the RTL and one of the sign-off constraints, and
the first repair of the vote count brought a fifth RTL fault; main mends all six (Design review,
last six rows; each RTL fault has a bench test that fails on the RTL before the repair):

- `tuple_ready` and `result_valid` stay high up to the first `clk` edge after `rst_n` falls, so
  a beat or a group can be taken in reset (`test=reset_handshakes`).
- `pready` stays high up to the first `pclk` edge after `presetn` falls, so an access can
  complete in reset (`test=reset_completion`).
- The sampler's 20-bit vote count wraps after 2^20 keys of one block, so a long sampling pass
  of a dense range can lose its base and drop tuples (`test=vote_limit`, `vote_limit_alone`).
- With the 20-bit counts made to saturate at 2^20 - 1, a long sorted pass of a dense range across
  a vote 0 block boundary takes both counts to the limit, and the tie chooses the vote whose
  window lost the start of the range (`test=vote_split`, the shorter pass also in
  `test=table_full`). The counts are now 32 bits.
- A START that waits out the init sweep runs with the reset CONFIG and BASE when `presetn`
  falls just before the sweep ends (`test=reset_waiting_start`).
- No sign-off mode times `scan_en`: shift mode holds it at 1 and the functional mode at 0.

Main holds release 1.1's content: the power work of runs 19 to 22 (clock gates in the RTL, a
centred power grid, a clock tree without dummy loads, the ECO's power step) and these repairs.
Run 24 (`runs/24_clean_rebuild.rst`, commit cb14fbd, from an empty folder) routed the base
layout with the first five repairs and ended with its session in the ECO's route step; its ECO
clock step showed the result port's reset synchronizer 64.5 ps late against the 50 ps
port-register window, since at its port's driver no register of its clock lay within 50 um. Run
26 (`runs/26_new_layout.rst`, commit 67383aa) built the new layout with all six repairs and the
synchronizer placed at the nearest register of its clock, by `make signoff` from an empty
folder. Its base layout routed clean and its sign-off ended SIGNOFF FAIL on three misses of the
ECO: electrical (330.8 ps at SS at the input of a buffer from the ECO's net split), slack (hold
-6.2 ps at FF on 4 scan links) and clocks (port-register skew 62.9 ps at one register that the
ECO's clock-slew step had buffered). Run 27 mends their causes in the ECO (the split of a net
behind a cell other than a buffer, a port register behind a clock-slew buffer judged again,
hold repaired to 25 ps between a free and a gated clock branch, and a later capture clock for
a setup miss with no data cell left to swap) and ran it again on run 26's base layout; it ends
SIGNOFF PASS. Run 22's layout (commit c0b49fe, RTL without the repairs) passed sign-off and
`signoff run --release`, with 16.46 mW of standard cells on the workload, and is not released.

Release 1.0: `make signoff` on a clean checkout of
commit 509ae77, built from an empty folder (run 16, `runs/16_release.rst`), ends **SIGNOFF PASS
at `gbu`**: 29 checks passed, and frozen, antenna, levels, faults and record had nothing to
judge. `make views` and the hand-off reports followed in the same folder, and `signoff run
signoff/gbu.toml --release` passed on that layout (Release 1.0, below). `signoff/pending` is
empty. A machine stop ended run 16 three minutes into the ECO's route step; `make signoff` in the
same folder then ran that step again in full and went on, with nothing taken from another run.
The layout is run 15's: the final netlist and SDC are byte for byte equal, the SPEF and GDS
equal apart from their dates, and every report and sign-off figure equal. The margins are small:
setup +8.1 ps at SS, hold +5.9 ps at FF, port-register skew 44.3 ps against 50, and slew
318.2 ps against 320 at SS on one clock gate's output.

Run 14 (`runs/14_clean_signoff.rst`, commit 01c7b07, built from an empty folder) ended SIGNOFF
FAIL on the same base layout, with the ECO as it then was. It failed three checks: setup at SS
(-10.7 ps), clock slew at TT (88.4 ps at one register) and slew at FF (330.5 ps on one net).
Run 15 (`runs/15_eco_signoff.rst`, commit a50c575, with run 14's base stages) fixed all three
in the ECO at their cause, and passed. The ECO reads the parasitics before the constraints in
every step, so it no longer puts a hold buffer on the admission path. It gives the flip-flop on
a branch net a clock buffer of its own. It splits nets whose slew comes near the limit.

## RTL freeze

RTL freeze is declared at commit 8bfeb05 (the admission registers of run 05): 95,268 cells after
synthesis, and an outline of 48% utilization at an aspect ratio near 1.2, frozen in
`flow/config.mk` as a die of 225.504 x 187.920 um (42,376 um2) around a core of
221.184 x 183.600 um (40,609 um2). Releases 1.0 and 1.0.1 carry that RTL. For release 1.1 the
RTL takes 39 more clock gates (commit 2769ca9), which the power breakdown of run 16 called for
(`runs/16_power_breakdown.rst`). The outline stays frozen.

## Targets and measured results

Figures marked run 16 come from `make signoff` on a clean checkout of commit 509ae77, the
release commit (RTL of commit 8bfeb05; the flow as committed with this file), built from an
empty folder. Its full `signoff run signoff/gbu.toml --record` wrote `runs/signoff.csv`, with
the same figures as run 15's. The project's own reports come from the same `make signoff` (`make reports`,
`make scan-shift`, `make latency`), and the per-bank table from `make bank-table` on that layout.
Timing is at the slow corner (SS) for setup and the fast corner (FF) for hold, on the extracted
layout with propagated clocks. Paths through the register files rest on their typical-only
Liberty view, so they are estimates.

| Target | Requirement | Measured | Met | Source |
|---|---|---|---|---|
| Main clock `clk` | 1.0 GHz, setup slack not negative at every corner | +8.1 ps at SS (`tuple_key[4]` to `u_admit.lane_above[0]`), +84.6 ps at TT, +126.6 ps at FF | yes | sign-off `slack`, run 16 |
| Hold | not negative at every corner | +5.9 ps at FF, +12.9 ps at TT, +20.4 ps at SS | yes | sign-off `slack`, run 16 |
| Sustained rate, uniform keys over 1,024 groups, 5% outliers | at least 3.0 tuples a cycle | 3.59 | yes | sign-off `bench` (`test=workload`), run 16 |
| Acceptance-to-write latency, direct banks | at most 8 cycles | 3 to 7 at every direct bank | yes | `make latency`, run 16 |
| Acceptance-to-write latency, overflow banks | at most 8 cycles | 4 to 8 | yes | `make latency`, run 16 |
| Standard cells | planned size 100,000 in the specification's limits | 95,246 after synthesis; 110,547 in the routed layout with taps, ties, tree and repair buffers | yes | sign-off `size`, `make reports`, run 16 |
| Outline | 48% utilization, aspect near 1.2, frozen | die 225.504 x 187.920 um, core 221.184 x 183.600 um; 51.2% of the core in the routed layout | yes | sign-off `goals`, `make reports`, run 16 |
| SLVT share | at most 25% of cells | 10.8% | yes | `make reports`, run 16 |
| Port-register skew | within 50 ps of the mean clock arrival at every corner | 44.3 ps at SS, 33.2 ps at TT, 27.5 ps at FF; 0 of 617 registers over | yes | sign-off `clocks`, run 16 |
| Clock insertion at the flip-flops of `clk` | (figure only; the specification aims at 450 ps at SS) | mean 407.1 ps at SS, 250.9 ps at FF; 126.0 ps between earliest and latest at SS | | `make reports`, run 16 |
| Clock slew at the registers | at most 60 ps at typical | 43.5 ps at worst; 0 of 15,062 clock pins over | yes | sign-off `clocks`, run 16 |
| Slew and capacitance | Liberty's limits (320 ps) | none over at any corner: worst 318.2 ps at SS (a register file's clock gate output), 297.9 ps at FF; capacitance within limits | yes | sign-off `electrical`, run 16 |
| Static IR drop | at most 2.5% per rail, 50 VDD and 55 VSS feed points on M9 | 1.37% (9.62 mV) on VDD, 1.09% on VSS | yes | sign-off `ir`, run 16 |
| Power on the workload | (figure only) | 98.7 mW at TT: standard cells 23.2 mW, register files 75.5 mW (Liberty power and 2.5 mW each); 22.0 mW of standard cells at SS | | sign-off `power`, run 16; `runs/16_power_breakdown.rst` (`make power-table`) |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; 0 DRC markers on the 88 windows drawn of the die's 437 (the deck did not run on the rest); every pin and port on its net in the GDS | yes | sign-off `routing`, `drc`, `lvs`, run 16 |
| Per-bank setup slack | from the routed database | crossbar to bank +196.6 ps or more, read to accumulate +119.2 ps or more, all ten banks | yes | `make bank-table` (`doc/bank_figures.rst`), run 16 |
| Scan | 16 chains on `clk`, 1 on `pclk`, flushed through | 17 chains, 15,054 scan flops, no broken or inverted link | yes | `make scan-shift`, run 16 |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.75% of lines, 99.76% of branches; 100% and 100% | yes | sign-off `coverage`, `mutants`, run 16 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record) | yes | `make signoff`, run 16 |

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
  repairs hold misses and slew misses that a swap cannot mend, gives any flip-flop whose clock
  slew at SS is over its limit (55 ps in release 1.0, 50 ps on main) a clock buffer of its own,
  splits nets of eight loads or more within 50 ps of the slew limit, routes every net again when
  that changed any, and then swaps the cells on the last setup paths and the drivers near the
  slew limit to their SLVT twins, which keeps the routing (Release 1.1 lists what main adds). Each ECO step reads the layout's SPEF before the constraints, so that the port budgets
  count from sign-off's reference register. Runs 09 and 11 were made with the flow before these
  changes. Run 14 built it end to end from an empty folder on a clean checkout; its global route
  and detailed route repeat run 12's figures exactly at eight threads. Run 15, with the ECO as
  committed now, passes sign-off, and run 16, the release commit built from an empty folder,
  repeats run 15's layout and passes.
- Hand-off: `make views` (GDS, routed database, abstract LEF, Liberty at slow, fast and typical,
  each in a session of its own and written without the port driving cell, netlist, SPEF and the
  SDC of each mode), `make views-check` (each view read back by its tool), `make timing-reports`
  (two modes, three corners), `make ir-report`, `make pin-order` with `pin-order-check` (the
  west-edge table in `doc/pin_order_west.csv`, which run 16's `make signoff` found equal to its
  layout), `make bank-table`. Run 16's views read back 8 of 8 at release 1.0. Since release
  1.0.1 each mode's SDC stands alone, with the reference registers of the port budgets written
  out as clock pins, and is timed at each corner against sign-off's figures; the Liberty models
  carry `VDD` and `VSS` as `pg_pin` groups with a `voltage_map`; and `make ir-report` gives the
  workload's case beside the default-activity case (integration notes, Hand-off views).
- Release 1.0 (below): run 16, with `signoff run --release` passing.
- The run time of `make signoff` from an empty folder: 5 h 28 min in run 16 without the machine
  stop (base flow 2 h 48 min, of it the detailed route 1 h 48 min at 37.3 GB; ECO 2 h 9 min, of
  it its full detailed route 1 h 49 min at 35.8 GB; the project's checks and sign-off 31 min),
  and 5 h 15 min in run 14, inside the aim of about 6 h. Two detailed
  routes make up two thirds of the time. The ECO routes every net again whenever its repair
  changed any, because the incremental route stopped on pins without access point in runs 08,
  10 and 12.
- The shift-mode timing reports time every register. Release 1.0's `constraints/gbu_shift.sdc`
  holds `scan_en` at 1, and with it the test enable (SE) of all 206 clock gates; OpenSTA passes
  no clock edge through a gate so held, so the release run's `make timing-reports` left 12,584
  of the 15,054 scan inputs without a hold check. `flow/timing_report.tcl` holds such SE pins at
  0 in its own session, and made again on run 16's layout its shift figures equal sign-off's at
  every corner (`runs/16_timing_excerpt.txt`). On main the shift SDC leaves `scan_en` free, so
  the clock passes every gate from the SDC alone and that step finds nothing to hold.

Open:

- The west-edge pin order awaits the scanner owners' acceptance, which the project cannot give.
- Release 1.0's sign-off margins are small (Status). On its layout the admission input path is
  all SLVT, and the clock gate whose output is 1.8 ps under the slew limit at SS drives a
  register file's clock pin; release 1.1's ECO swaps such gates to SLVT.
- Hold at the chain heads, in release 1.0's flow. On its base layout the first flip-flop of each
  chain misses hold from its `scan_in` pin, which the ECO mends with buffers. Release 1.1's flow
  takes `scan_in` 10 ps early for hold after the tree, as the tuple inputs, and on run 20's base
  layout every path from a `scan_in` pin met hold at FF by 30.9 ps or more in shift mode
  (OpenSTA on that layout's SPEF from the flow's final report, with the gates' SE pins held at 0).
- The hand-off IR report's second case, at the timer's default activity, is above the
  specification's 2.5%: 3.15% on VDD at typical, 3.79% on VDD and 2.66% on VSS at slow, for
  258.7 mW (`runs/17_ir_report.txt`, run 16's layout). Its first case, on the activity of
  sign-off's workload run with each register file at its Liberty power plus 2.5 mW as sign-off
  charges it, gives 1.40% on VDD and 1.21% on VSS at typical for 98.6 mW, with the same worst
  pin as sign-off's 1.37% (`clkbuf_leaf_51_clk`). With the grid model held, the activity alone
  moves VDD from 1.40% to 3.15%. The earlier estimate from 226 mW is withdrawn: psm's printed
  total of 171.0 mW counted each register file's added power in place of its Liberty power. The
  default case's worst point is the count register file of overflow bank 1 at the east edge. The
  last of the 10 VDD straps on M9 ends 20.5 um from the die's edge, so VDD reaches the count
  files of both overflow banks only over M8, and 16 of that point's 22 mV arise in the M8 and M9
  mesh. The grid is to be centred in the next layout. Sign-off's `ir` check on the workload is
  the judge and passes.
- The crossbar's registers sit west of the die's centre (centre at x = 53.2 um in the
  layouts of runs 11, 14, 15 and 16), where the specification of releases 1.0 and 1.0.1 puts the
  crossbar at the centre. The per-bank slack shows no loss from it, and the specification on main
  (release 1.1) now places the crossbar where the layout puts it.
- Release 1.1 is signed off (run 27, SIGNOFF PASS, Status) but not released: `make views`, the
  hand-off reports and `signoff run --release` were not run on its layout. Its margins are small:
  setup +4.97 ps at SS and hold +8.12 ps at FF (release 1.0: +8.1 and +5.9 ps). Run 27's layout
  was built in two sessions in one folder (run 26's base stages at commit 67383aa, the ECO and
  sign-off at commit 3e2d48b); no single `make signoff` from an empty folder of main has run
  through, since on the machines of runs 24 to 27 it takes about 7 h.
- The ECO still routes every net again when its repair changed any (Release 1.1), which makes
  the sign-off figures move with the route: run 22's route took one scan link from +11.5 ps of
  hold to -2.1 ps and 14 register clock pins over the clock step's 50 ps at SS (up to 61.4 ps).
  With the ECO, a clean checkout's `make signoff` took about 6 h 36 min at eight threads (runs
  20 and 22), over the aim of 6 h, so both detailed routes now run on 12 threads (Building). On
  run 24's slower machine it is expected to take over nine hours.
- The base flow leaves the register files' clock gates (ICGx1, LVT, 25 fF of macro clock pin)
  at 313 to 322 ps of slew at SS against 320 ps; the ECO's threshold-voltage step swaps them to
  SLVT. A stronger gate in the register-file wrapper would mend it in the RTL.

## Release 1.0

**Release 1.0 is commit 509ae77** (RTL of commit 8bfeb05). Run 16 (`runs/16_release.rst`) built
it from a clean checkout with an empty build folder: `make signoff` ended SIGNOFF PASS at `gbu`
(29 passed; not applicable: frozen, antenna, levels, faults, record), `make views` wrote the
hand-off views and `make views-check` read them back 8 of 8, `make timing-reports`, `make
ir-report`, `make bank-table` and `make pin-order` ran on the same layout, and `signoff run
signoff/gbu.toml --release` then passed in that folder (30 passed, the record check 16 of
16). The per-bank table (`doc/bank_figures.rst`) and the layout picture are committed from run
16, and the west-edge table (`doc/pin_order_west.csv`) was written again unchanged.

What it signs off: the block at 1.0 GHz in the frozen outline, with every check of `signoff` at
`gbu` passing (function, coverage and mutants, equivalence, gate-level bench, crossings, timing
at every corner in both modes, port budgets, clocks, electrical limits, power, static IR drop,
routing, the design-rule deck on 88 of the die's 437 windows, connectivity of the GDS), and the
project's scan shift, latency, reset and pin-order checks.

What stays open (Closed and open): the west-edge pin order awaits the scanner owners'
acceptance, which the project cannot give; the margins are small; hold at the chain heads is
left to the ECO; `make ir-report`'s figure at the timer's default activity is explained only by an estimate;
the crossbar sits west of centre. The release run's shift-mode timing reports left the
registers behind the clock gates untimed; they were made again on its layout since (Closed and
open).

The commits after 509ae77 hold run 16's record and the documents that name it, and change no
input of the layout or of sign-off: `flow/bank_table.mk` names run 16 by default in the table
it writes, `make timing-excerpt` writes the timing excerpt in runs/, and the hand-off timing
report holds the shift mode's clock gates open.

## Release 1.0.1

**Release 1.0.1 is commit 61e79ba**, on release 1.0's layout (run 17, `runs/17_release.rst`). It
changes the hand-off views, the hand-off reports and the documents, and no input of the layout
or of sign-off. Run 16's folder was moved to that commit, its content stamps came out equal and
no stage ran; `make views`, `make views-check`, `make timing-reports` and `make ir-report`
followed, and `signoff run signoff/gbu.toml --release` passed (30 passed, the record check 16 of
16).

What changed:

- Each mode's SDC stands alone. It names the reference register's clock pin of the port budgets
  in place of the sign-off library's procedure. Timed in OpenSTA at each corner without that
  library, its worst setup and hold equal sign-off's within 1.6 ps (functional setup at TT,
  where sign-off takes another reference register).
- The Liberty models carry `VDD` and `VSS` as `pg_pin` groups with a `voltage_map`; their arcs
  are release 1.0's.
- `make views-check` reads back 12 views, the SDCs timed among them.
- `make ir-report` gives the workload's case (1.40% on VDD at typical, sign-off 1.37%) beside the
  default-activity case (3.15%, over the limit), and the estimate from release 1.0 is withdrawn.
- The design review names run 16's figures, and `make power-table` writes the power breakdown.

What stays open: the west-edge pin order awaits the scanner owners' acceptance; the margins are
small; hold at the chain heads is left to the ECO; the default-activity IR case is above 2.5%,
with its worst point beyond the last VDD strap at the east edge; the crossbar sits west of
centre.

## Release 1.1

Release 1.1 is to lower the standard-cell power on the workload at TT by at least 10% from
release 1.0's 23.2 mW (sign-off's `power_mw` less `macro_power_mw`, a goal in
`signoff/gbu.toml`) with every other target held, and to mend the layout findings of release
1.0. It also takes the repairs of the four RTL faults and the shift-mode constraints (Status),
which change the RTL and so need a new layout. Run 22's layout, of the RTL before the repairs,
passed sign-off, and run 27's layout of release 1.1's RTL passes too (Status).

The repairs, with their tests in the Status list:

- Each stream port's handshake is gated by a reset synchronizer of `rst_n` of its own, placed
  after global placement at the port's driver, or at the register of its own clock nearest the
  driver when none lies within 25 um (the result port's, whose neighbours are all behind clock
  gates).
- `pready` is gated by the `pclk` domain's reset.
- CONFIG and BASE are cleared from the second `pclk` edge of `presetn`, after the `clk` side has
  dropped the request.
- The vote counts are 32 bits and saturate at 2^32 - 1, which no pass of up to 2^32 - 1 keys
  reaches.
- The shift constraints leave `scan_en` free and refer it to `clk`, and the `clk`-to-`pclk`
  bound starts at the `clk` registers.

Bench, coverage, mutants (after two better tests of the vote limit), the latency bench, the
reset simulation, and the flow through global placement with its early sign-off pass in CI on
them (commit 8034509). Run 23's first placement put the ready port's synchronizer 175 um from its
port, 27.5 ps over the `tuple_ready` budget after the clock tree, which the placement hook now
prevents.

Run 20 (`runs/20_release_1_1.rst`) is a clean checkout of commit f8da689 (with the ECO
threshold-voltage step of 37801c9) built by `make signoff` from an empty folder. Its sign-off
met the power goal and ended SIGNOFF FAIL on ir, slack, clocks and electrical. Run 21 ran the
next ECO on run 20's base layout and stopped in its power step. Run 22
(`runs/22_eco_third_attempt.rst`) ran the ECO of commit c0b49fe on the same base layout and
ended **SIGNOFF PASS at `gbu`**, with 16.46 mW of standard cells against the goal of 20.89 mW,
29.1% under release 1.0. Power by class, against release 1.0 (`runs/16_power_breakdown.rst`,
`runs/20_power_breakdown.rst`, TT, workload; run 22's, by unit and class as well, is
`runs/22_power_breakdown.rst`):

| Class | Release 1.0, run 16 (mW) | Run 20 (mW) |
|---|---|---|
| Flip-flops | 7.27 | 4.81 |
| Clock tree | 9.27 | 5.67 |
| Clock gates | 0.18 | 0.22 |
| Hold, repair and port buffers | 2.11 | 1.83 |
| Combinational logic | 4.38 | 3.89 |
| Standard cells | 23.21 | 16.42 |
| Total with the register files | 98.7 | 91.95 |

The margins, from sign-off (run 20 is not signed off):

| Figure | Release 1.0 (run 16) | Run 20 | Run 22 |
|---|---|---|---|
| Setup at SS | +8.1 ps | -21.4 ps (11 endpoints, overflow bank 1's pair index to its key gates) | +0.46 ps (`tuple_ready`) |
| Hold at FF | +5.9 ps | -5.7 ps (one scan link) | +0.76 ps (one scan link) |
| Port-register skew, limit 50 ps | 44.3 ps | 91.0 ps (`u_ingress.c0_valid`, late) | 31.5 ps |
| Clock slew at TT, limit 60 ps | 43.5 ps | 64.7 ps (one register) | 56.1 ps |
| Slew, limit 320 ps | 318.2 ps | 406.7 ps (49 loads of one net) | 288.7 ps |
| Static IR drop, limit 2.5% | 1.37% VDD, 1.09% VSS | 1.23% VDD, 3.93% VSS | 1.26% VDD, 1.10% VSS |
| Standard-cell power at TT | 23.21 mW | 16.42 mW | 16.46 mW |
| SLVT share of cells | 10.8% | not read | 3.6% |

The power was bought with margin: setup at SS falls from +8.1 to +0.46 ps and hold at FF from
+5.9 to +0.76 ps, while slew and port-register skew gain margin.

What is in, and how far each was judged:

- RTL: 39 clock gates on register groups that release 1.0 clocked every cycle, called for by the
  power breakdown of run 16: 2,363 of its 2,516 free-running flip-flops. The overflow banks'
  pair index stays on the free clock, since it launches the key gates' enables and needs its
  useful skew (design review). Bench, mutants, coverage, the latency bench and the reset
  simulation pass on it (CI), the RTL-to-netlist proof passed on the first version, and a
  lock-step simulation against release 1.0's RTL passed on both versions. Run 20's sign-off
  passed bench, coverage, mutants, equivalence and the gate-level bench on it. Two weaknesses
  are known. A mutant that drops the reset term from the crossbar's bank gates survives a
  scratch mutant run: from the rare power-up state with a bank's request at zero and its select
  or issue not, that gate would stay closed through reset, and the locked bench cannot reach
  that state. And under Verilator the kit's model of the reset synchronizer's flip-flop releases
  one edge early, so from a random start the init sweep leaves row 0 of each direct bank
  uncleared in the project's own Verilator runs (release 1.0's RTL too); sign-off's gate-level
  bench, with Liberty models, passed.
- Power grid: the M8 and M9 mesh centred on the core, ten VDD and ten VSS straps on M9. Run 20's
  sign-off read VSS at 3.93% with the feed points halfway between the VDD and VSS M8 rows,
  although the grid is symmetric; a psm run of the same layout with the VSS points on the VSS
  crossings read 1.10%. The feed points now sit on each net's own M8 and M9 crossings.
- Clock tree: a root buffer at the `clk` pin, LVT BUFx12 leaves and no dummy loads.
- Constraints after the tree: `scan_in` 10 ps early for hold, as the tuple inputs.
- ECO: the register files' clock gates go to SLVT twins when within 25 ps of the slew limit (313
  to 322 ps at SS in run 20); a late port register on an SLVT leaf takes its clock from a nearby
  earlier net of its own branch; every flip-flop over 50 ps of clock slew at SS, read before any
  change, gets a clock buffer of its own; hold buffers come out of paths that then miss setup;
  buffers' nets whose wire adds 180 ps to their slew are split; after the route a flip-flop still
  over 50 ps gets the SLVT twin of its leaf driver where there is one; and a power step swaps
  SLVT data cells to LVT twins where every endpoint keeps its margin (6,099 of 8,090 in run 20),
  with 0.5 ps of tolerance on endpoints already under it.
- The specification places the crossbar where the layout puts it, west of centre, with run 16's
  per-bank slack in support.
- The flow scripts carry no run history. Every FLW message has a number of its own except FLW
  820 and 821, which both `flow/ir_report.tcl` and the ECO's repair step (`flow/eco.tcl`) use;
  the ECO's pair was numbered after run 27's layout had been built with it, and is left so that
  the flow stays the one that built the signed-off layout.

Run 20's misses and where they stand: the slew and setup misses came from one net of 80 loads
whose wire the ECO's full route redrew (262.7 ps before, 403.8 ps after), now split before the
route; the port-register skew came from registers late on the free branch; the VSS drop from
the feed points, now moved. Run 21 took the late port registers to their leaf's input net and
split an inverter's net onto a BUFx4, which cost 74.6 ps of setup after its route; its power
step then stopped on 0.06 ps. Run 22 mended each of these at its cause: a late port register
now takes its clock from a nearby earlier net of its own branch (in run 21's way, three of them
read 101 to 155 ps of clock slew at SS in a placement estimate), the clock step reads every
register's clock slew before it changes any (it had missed one at 60.2 ps, the register that
run 20's sign-off then failed at TT), the wire rule splits only buffers' nets, and the power
step has 0.5 ps of tolerance. After run 22's route one scan link missed hold by 2.1 ps, as in
run 20 (there 5.7 ps), from an earlier launch clock on the free branch; the threshold-voltage
step now takes such a link's launch clock buffer to its LVT twin where that costs no setup, and
here that gave +0.93 ps.

Not yet in: the ECO's route back to the changed nets. A trial on run 16's repair database found
why the incremental route took 25 to 40 minutes an iteration over the whole die and stopped on
pins without access point at tile borders, nowhere near the changes, and changed the route step
to hold every unchanged net as fixed wiring and give unchanged open nets their base wires back
(`runs/18_eco_incremental_route.rst`, `runs/18_eco_route_trial.patch`). Its last attempts had
not finished, so the flow on main still routes every net again when the repair changed any. Runs
20 and 22 show the cost: that full route moved one net's slew by 141 ps, clock pins' slew by up to
10 ps and one scan link's hold by 13 to 17 ps.

Run time of run 20 by stage, from the logs' dates: synthesis to detailed placement 18 min,
clock tree 16 min, global route 27 min, detailed route 1 h 51 min (base flow 2 h 58 min to its
route, 3 h 6 min to its final report), the ECO's clock and repair steps 5 min, its full route
step 2 h 9 min after a machine stop (2 h 2 min of detailed route), the threshold-voltage and
power steps, final report and GDS 14 min, and the project's checks with sign-off 31 min: about
6 h 5 min without the stop, just over the aim of 6 h, of which the two detailed routes are 3 h
53 min. Run 22's ECO, checks and sign-off took about 3 h 30 min without its stops (its route
step 2 h 23 min, checks and sign-off 44 min), so on run 20's base flow a clean checkout's `make
signoff` of commit c0b49fe would take about 6 h 36 min.

## Building

The project needs the installed `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, KLayout (with its Python module in `$PYTHON_EXE`), Verilator, Icarus Verilog and
ImageMagick's `convert` (for the picture). `make ci` is the test command: on a clean clone (`.ci/run`) it took
28 min 55 s for commit 2794b60 beside the synthesis and placement of run 23, 15 min 21 s beside the synthesis and placement of another flow run (commit 01c7b07) and 13 min
41 s beside the final report and the ECO's first steps of run 14 (commit dfa2c56), with the
function checks running beside the flow. `make signoff` builds the layout from the RTL and runs
every check; from an empty build folder it took 5 h 28 min at eight threads in run 16, not
counting a machine stop: the base flow 2 h 48 min (its detailed route 1 h 48 min at 37.3 GB),
the ECO 2 h 9 min (its full detailed route 1 h 49 min at 35.8 GB) and the checks with sign-off
31 min (run 14: 5 h 15 min). Both detailed routes now run on a fixed 12 threads
(`ROUTE_THREADS` in `flow/flow.mk`) and the other stages on 8, since at eight threads runs 20 and
22 came to about 6 h 36 min. Run 24's machine was slower: its base flow reached global route in
1 h 52 min, against 52 min in run 16 (each stage two to three times as long), and its base detailed route was still running 3 h later,
so its whole `make signoff` is expected to take over nine hours, longer than a working session
(`runs/24_clean_rebuild.rst`). On run 26's machine the base flow took about 4 h 22 min (global
route's repair 66 min, base detailed route 1 h 48 min) and the ECO, checks and sign-off about 2 h
54 min; on run 27's, the ECO's route step took 1 h 44 min and the third attempt's
threshold-voltage and power steps, final report, GDS, checks and sign-off 59 min (19:59 to
20:58). A stage runs again only when the content of its inputs changes
(`build/gbu/stamps`). So run 15, whose folder held run 14's base stages, built only the ECO, the
checks and sign-off, in 2 h 39 min, run 16, after the stop, went on from the stage that had
not finished, and run 27 took run 26's base stages and built the ECO, checks and sign-off. Make `build/` a link to a
scratch folder if the checkout should stay small.

Release 1.0 is rebuilt from its own commit: a clean clone checked out at 509ae77, an empty
build folder, and `make signoff`, then `make views` and the hand-off reports (at 61e79ba for
release 1.0.1's views and reports, whose layout inputs are 509ae77's). Main's flow and RTL differ
from both.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: bench, mutants, coverage, latency, reset simulation, flow through global placement with its checks, and the early sign-off run. This is the test command. |
| `make signoff` | The layout from the RTL to GDS and its ECO, the scan shift simulation, the project's reports, the pin-order check, the latency bench, the reset simulation, and `signoff run --record` in full into `build/signoff/full`, which writes the run's figures to `runs/signoff.csv` |
| `make bench`, `make mutants`, `make coverage`, `make function` | the sign-off function checks alone |
| `make latency` | acceptance-to-write latency per bank for all ten banks |
| `make reset-xsim` | four-state reset simulation (Icarus) |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the base flow by stage, into `build/gbu`; a stage runs again when the content of its inputs changes |
| `make eco` | the ECO on the routed database (`flow/eco.tcl`, `flow/eco_vt.tcl`, variant `eco`): clock, repair, route (none, the changed nets, or every net, as the first two steps changed), threshold-voltage step, final report and GDS; this is the layout that sign-off and the views take |
| `make views`, `make views-check` | hand-off views in `build/gbu/views`, and each read back by its tool into `readback.log`; the mode SDCs are timed at each corner in OpenSTA without the sign-off tool's library and compared with sign-off's report (needs root for its mount namespace) |
| `make views-sdc-corners` | the reference registers that sign-off's one-corner choice takes, against the hand-off SDCs' |
| `make timing-reports`, `make ir-report` | timing of both modes at three corners, and the static IR drop (psm) on the activity of sign-off's workload run and at the timer's default activity, beside sign-off's figures, into `build/gbu/reports/handoff` |
| `make power-table` | the power of a signed-off layout on the workload by figure, unit, cell class, Vt, clock network, clock gating and added cells (`runs/16_power_breakdown.rst`) |
| `make timing-excerpt` | each mode and corner's timing summary with its worst setup and hold path, from those reports, into a run's record (`runs/16_timing_excerpt.txt`) |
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
| `runs/` | run table and records, the layout picture, the sign-off record `signoff.csv`, and two trial patches outside the build and CI: the clock tree trial (`10_clock_tree_trial.patch`, against commit d9396c3) and the ECO's incremental route (`18_eco_route_trial.patch`, against commit 830cffa) |
