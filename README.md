# Dollarbird-BTB

Dollarbird-BTB is the allocation and replacement engine of a two-level branch target buffer for a server core, in ASAP7 at
900 MHz. Fetch looks up one 64-byte block every cycle in both levels. Retire reports taken branches that missed, a coalescing
buffer and a fill tracker turn them into first-level entries, first-level victims move down to four second-level banks, and
second-level hits move back up. The top level `btb_top` holds the first level (ten 64x64 register files), the allocation
path, the APB registers and a 576-bit fill-bus register stage. The hardened partition `btb_bank` holds one second-level bank
of 256 sets by 4 ways (six SRAM macros) and its write queue, and is placed four times.

![btb_top after routing](runs/btb_top_route.png)

Release 1.0 is commit 8fa5f24 as built by the release run: `make signoff` in a fresh clone with an empty build folder,
started on e02acd2 and ended in a second invocation on 8fa5f24 after a fix to the post-route ECO
(`runs/btb_signoff_release.rst`, release notes in `doc/release-1.0.rst`). Both levels give SIGNOFF PASS there, and also
with `--release`. Flat timing of both levels meets setup and hold and misses the specification's clock limits.

After the release, f111549 equalizes the top's clock tree before routing (specification, section Clocking), and 5e342f0
sets the post-route ECO's bank step back to the top's mean. Their run (`runs/btb_clock_equalize.rst`) kept the release
run's synthesis, floorplan, placement and bank, which are unchanged by content, and built the top again from the clock
tree on. Flat timing then meets every clock limit at SS and FF in both modes, and the top gives SIGNOFF PASS. That
layout has not yet come out of one `make signoff` run from a clean checkout. Every figure below comes from the release
run unless its row names another.

## Targets and results

Figures from the runs named. Every figure that rests on the register files or on the bank's memories is an estimate,
because their Liberty views are typical-only (derated 10%). Sign-off figures come from `signoff run`, the others from the
project's own scripts. "Release run" is the `make signoff` run of `runs/btb_signoff_release.rst`: every flow stage of both
levels from its first invocation (e02acd2), the top's post-route ECO from 68bd26f, and both sign-offs and the own checks
from its second invocation (8fa5f24). `doc/signoff_tables.inc` and `doc/flat_timing_tables.inc` hold its tables.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained new allocations, lookup every cycle | at least 500 per 1000 cycles | 838 | release run, top sign-off (bench `+test=workload`) | 8fa5f24 |
| First-level lookup to result, uncontended | at most 5 cycles | 4 | same, bench `+test=latency` | 8fa5f24 |
| Farthest bank lookup to result, uncontended | at most 7 cycles | 7 | same, bench `+test=latency` | 8fa5f24 |
| Mutants caught (all / control logic) | 85% / 70% | top 100% / 90% (survivors 96 and 104); bank 93% / 100% | release run, both sign-offs | 8fa5f24 |
| Surviving mutants proved equivalent | every survivor that no port shows | bank 2 of 2, top 1 of 2 (96); top 104 survives, see Status | release run, `make mutant-proofs` (every proof proven, every case refuted) | 8fa5f24 |
| Mutant 104 against the counter read rule | an error-free read returns the counter of a `clk` edge inside the read | design and mutant both keep it (k-induction at 40 steps, 67 s); every other port matches; the bad input is refuted at step 43 | `make mutant-proofs` (every proof proven, every case refuted, 11 min 39 s) | bd4de1d |
| Bank one-match invariant on the RTL | no two ways of a set match | every bench test passes with the checks; both bad inputs fail on them | release run, `make one-match` | 8fa5f24 |
| Line and branch coverage over all runs | 90% / 90% | top 100% / 100%, bank 100% / 100% | release run, both sign-offs | 8fa5f24 |
| Outline, 2:1 at 54% starting utilization | 198.99 by 397.98 um, at most 79,194.1 um2 | 198.99 by 397.98 um, 79,194 um2 | release run, top sign-off (`die_area_um2`) | 8fa5f24 |
| `btb_bank` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release` too | release run | 8fa5f24 |
| `btb_bank` setup at SS, hold at FF | met | +71.5 ps, +4.4 ps | same | 8fa5f24 |
| `btb_bank` static IR drop, DRC, LVS | 1% (of 3%), clean | 0.54%, DRC 0, LVS pass | same | 8fa5f24 |
| `btb_top` global routing | no overflow without `-allow_congestion` | 0 (22.61% of the resources used) | release run (flow log) | e02acd2 |
| `btb_top` detailed routing | 0 violations, no pass bound | 0 after 23 passes (2 h 20 min at 14 threads) | release run (flow log) | e02acd2 |
| `btb_top` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release` too | release run | 8fa5f24 |
| `btb_top` setup at SS, hold at FF | met | +13.9 ps, +9.0 ps | same | 8fa5f24 |
| `btb_top` registers on port paths | within 55.6 ps of the mean | 49.4 ps (FF), 44.9 ps (SS) | same | 8fa5f24 |
| `btb_top` slew at SS | 320 ps | 313.8 ps, no pin over | same | 8fa5f24 |
| `btb_top` DRC, LVS, routing | clean | DRC 0, LVS pass, routing clean | same | 8fa5f24 |
| `btb_top` static IR drop, clock slew | 2% (of 3%), under 60 ps at TT | 1.27% (VDD), 1.22% (VSS); 48.1 ps | same | 8fa5f24 |
| Flat timing, both levels, `func` and `shift` at SS and FF | met, with the clock limits | setup +13.9 ps and hold +17.8 ps at SS, hold +4.4 ps at FF; **clock limits missed**, so all four runs FAIL | release run, `make flat-timing` | 8fa5f24 |
| Clock limits (flat timing) | insertion 700 ps at SS, skew 75 ps within and across levels | **missed**: insertion 709.0 ps, skew within the top 94.5 ps, top to banks 93.1 to 105.3 ps (SS) and 89.5 to 94.4 ps (FF); within each bank 69.9 ps | same | 8fa5f24 |
| `btb_top` sign-off, equalized tree | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +25.7 ps (SS), hold +8.3 ps (FF), slew 297.1 ps at worst, port registers 30.1 ps from the mean, IR 1.41%, clock slew 47.8 ps (TT), DRC 0, LVS pass; `--release` not run | equalized-tree run, `signoff run signoff/btb_top.toml` on the ECO variant | 5e342f0 |
| Detailed routing, equalized tree | 0 violations, no pass bound | 0 after 22 passes (2 h 19 min at 14 threads); global routing 0 overflow (22.62%) | equalized-tree run (flow log) | f111549 |
| Scan shift and physical checks, equalized tree | every check | scan shift of the top PASS (1,081 s); physical PASS (SLVT 7.9% of logic area) | equalized-tree run, `make scan-shift-top`, `make top-physical` | 5e342f0 |
| Flat timing, equalized tree | met, with the clock limits | all four runs PASS: setup +25.7 ps and hold +22.4 ps at SS, hold +1.2 ps at FF | equalized-tree run, `make flat-timing` (`runs/flat_timing_equalize`) | 5e342f0 |
| Clock limits, equalized tree | insertion 700 ps at SS, skew 75 ps within and across levels | insertion 683.9 ps; skew within the top 35.0 ps (SS) and 53.7 ps (FF); top to banks 61.8 to 65.3 ps (SS) and 61.1 to 63.8 ps (FF); within each bank 69.9 ps and 43.9 ps | same | 5e342f0 |
| Floorplan, physical and scan checks | every check | four-state PASS; physical PASS both levels (column 54.91 um, top SLVT 7.9% of logic area); floorplan 101 of 101 and its bad inputs; scan shift PASS, 11 chains (3,901 and 3,902 flops in the top, 1,250 s); scan inputs PASS, 11 ports and 11 scan flops | release run | 8fa5f24 |
| Hand-off views and their content check | every view passes | 18 views written, all 18 pass; the top's GDS now lies inside the outline (the core inset of cee130a) | release run, `make handoff` | 8fa5f24 |
| Cells at synthesis | bank 20,000 and top 16,000 planned; top at most 48,000 | bank 10,392, top 35,718 | release run, synthesis | e02acd2 |
| CI on a fresh clone, empty `HOME` | passes, about 20 minutes | passed in 17 min 39 s (20 min 0 s on aa78545 beside the release run's own checks) | `.ci/run` | dc43027 |

## Status

Closed, with the run that showed it (release run unless named):

- Both levels SIGNOFF PASS, also under `--release`: the bank with 28 checks, the top with 30 checks, the outline goals
  included. The bank repeats its layout of 06461c7 exactly.
- Global routing without overflow and detailed routing to zero violations with no pass bound.
- The top's slew (313.8 ps at worst against 320 ps), after the slew repair after global routing with 35% in hand
  (cee130a). On the clean run's layout 7 pins of one net had reached 331.9 ps.
- Flat timing's setup and hold at SS and FF in both modes.
- The hand-off views: all 18 pass their content check, the top's GDS inside the outline.
- The four-state, physical, floorplan and scan checks.
- Mutant 96 proved equivalent, the bank's one-match invariant checked on the RTL.
- Flat timing's clock limits, on the equalized tree of f111549 (`runs/btb_clock_equalize.rst`): insertion 683.9 ps,
  skew within the top 35.0 ps and top to banks at most 65.3 ps at SS. The release layout missed them (709.0, 94.5 and
  105.3 ps). Earlier attempts are recorded in `runs/btb_clock_skew.rst` and `runs/btb_top_trials.rst`.

Open:

- One `make signoff` run from a clean checkout, in one invocation, on the current commit. The release run needed two,
  with the ECO fix between them (`runs/btb_signoff_release.rst`), and the equalized tree's run kept the release run's
  stages through placement and its bank.

Known weaknesses:

- Mutant 104 of the top survives: its counter copy lands one edge early, which the interface's snapshot rule allows.
  No port test can tell it from the design, because both copy edges lie inside the read and only the read data
  differs. `make mutant-proofs` holds both to that rule, with `pclk` at no more than half the `clk` frequency, from a
  start of all zeros and without metastability.
- The bank's Liberty view reads hold on its `result` and `event` outputs better than flat timing, because one
  clock-to-output arc serves both checks, so flat timing is the check for those paths. On the equalized tree the worst
  hold at FF is such a path, `u_bank2`'s event queue occupancy into the top's counters, at +1.2 ps flat.
- `flow/btb_top/clock_tree.tcl` repeats most of `flow/common/post_cts.tcl`, which the bank keeps unchanged so that its
  signed-off layout rebuilds from the same script.
- With the equalized tree's 20 ps of bank lead, the top's latest register arrives 61.8 to 65.3 ps after a bank's
  earliest, and a bank's latest only 39.6 to 43.1 ps after the top's earliest (SS). About 10 ps of lead would even the
  two out (specification, section Clocking).
- The SDC views source `/opt/signoff/sdc.tcl`, so they need the sign-off tool's helpers to be read.
- The top synthesized to 35,718 cells against the 16,000 planned.
- The bank's write queue, at its largest allowed depth of 12, drops 133 of the workload's 3,558 demotions (3.7%).

## Building

The project needs the tools of this machine: `signoff` (the sign-off command, which alone signs off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13,
SymbiYosys with Yices for the mutant proofs, KLayout's Python module (`$PYTHON_EXE`) for the hand-off check, Python 3, and
`rumur` (Debian package) for the protocol models. The build folder is `build/`. Flow runs use 8 threads (`NUM_CORES` in the
Makefile) and the top's detailed routing 14 (`TOP_ROUTE_CORES`), which makes them repeat exactly. `scripts/stage_sync.py`
runs before each flow stage: it keeps the results of every stage whose inputs are unchanged by content, and removes
those from the first changed stage on. A `make signoff` that was stopped can therefore be started again in the same
clone: it keeps every finished stage and runs the stopped one again from its start.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks, coverage and mutants, four-state check, the bank through placement, floorplan check and its bad inputs, the flat timing, sign-off and routing-pass table scripts on their bad inputs, the order and verdict of `scripts/signoff.sh` with a stand-in for make, early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on the bank and then on the top's ECO variant, every own check and bad-input test, and the hand-off views. `scripts/signoff.sh` starts each check as soon as its inputs exist, beside the flow (the bank's sign-off beside the top's flow, the checks on the top's layout beside its sign-off), and writes each check's log to `build/signoff_logs` |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of both levels in `build/handoff`, after sign-off |
| `make bench`, `make fourstate`, `make model` | The testbench through `signoff run --only design,bench`, the four-state reset check, the Murphi models |
| `make mutant-proofs`, `make one-match` | Formal proofs of the surviving mutants that no port shows, and the bench with the bank's one-match checks bound in |
| `make bank-views`, `make bank-signoff` | The bank to GDS with its LEF, Liberty and clock figures for the top, and its sign-off |
| `make top-place`, `make top-cts`, `make top-final`, `make top-signoff` | The top through each stage, and its sign-off |
| `make top-eco` | Post-route ECO on the finished top, with no new wire: edge-rail vias, the clock cells' threshold voltages for skew, and threshold-voltage swaps for hold |
| `make top-check`, `make bank-physical`, `make top-physical` | Floorplan and scan targets on the placed top; SLVT share, utilization, channels and the column on the final databases |
| `make top-congestion-image` | The congestion map at global routing (`runs/btb_top_congestion.png`) |
| `make flat-timing` | Flat timing of both levels in `sta` with each level's extracted parasitics, `func` and `shift` at SS and FF |
| `make flat-timing-tables FLAT_TIMING_LABEL=...` | The flat timing tables of the specification and the integration notes (`doc/flat_timing_tables.inc`, generated) from the reports in `runs/flat_timing` |
| `make signoff-tables SIGNOFF_TABLES_LABEL=...` | The sign-off tables of the integration notes and the release notes (`doc/signoff_tables.inc`, generated) from both levels' `report.json` |
| `scripts/drt_passes.py LOG` | The detailed routing passes of a flow log (violations, elapsed and CPU time) as a table, for the run records |
| `scripts/clock_groups.tcl` | Every clock pin's arrival at SS with the clock cells above it, on a placed, globally routed or extracted top (usage in the script) |
| `scripts/grt_estimates.tcl` | Slew, clock arrival, slack and supply-shape extent of a globally routed top, for comparing changes before detailed routing (usage in the script) |
| `make scan-shift` | Scan shift simulation through every chain of the bank and of the top |
| `make power-sources` | The bump and landing feed points for sign-off's drop analysis |

`.ci/run` installs what the checks use and calls `make ci`. The mutant proofs and the one-match bench run in `make signoff`
and not in CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, macros, clock gates and synchronizers behind wrappers |
| `macros/` | Behavioural model of the `fakeregfile_64x64` register file |
| `model/` | Reference model for the testbench and the Murphi models |
| `tb/` | Self-checking top-level testbench (twelve runs) and the bank's one-match checks |
| `tests/` | Four-state check, scan shift simulation, mutant proofs, and bad inputs for every own check (`tests/cases`) |
| `constraints/` | SDC for each level in `func` and `shift` |
| `flow/` | ORFS configuration and hook scripts of each level, and hooks both share |
| `scripts/` | Floorplan, physical, flat timing and port path checks, feed points, stage dates, pictures |
| `signoff/` | Sign-off configurations, the specification's limits, feed points, pending items |
| `doc/` | Specification, interface, integration notes, review table, release notes |
| `runs/` | Run table, sign-off figures, run records, pictures and report excerpts |
