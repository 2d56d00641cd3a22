# Dollarbird-BTB

Dollarbird-BTB is the allocation and replacement engine of a two-level branch target buffer for a server core, in ASAP7 at
900 MHz. Fetch looks up one 64-byte block every cycle in both levels. Retire reports taken branches that missed, a coalescing
buffer and a fill tracker turn them into first-level entries, first-level victims move down to four second-level banks, and
second-level hits move back up. The top level `btb_top` holds the first level (ten 64x64 register files), the allocation
path, the APB registers and a 576-bit fill-bus register stage. The hardened partition `btb_bank` holds one second-level bank
of 256 sets by 4 ways (six SRAM macros) and its write queue, and is placed four times.

![btb_top after routing](runs/btb_top_route.png)

Release 1.0 has not been made. The bank signs off. The top's layout from a clean checkout (the clean run,
`runs/btb_signoff_clean.rst`) meets setup, hold and the port-register limit after the post-route ECO of dda0cd4, and
misses sign-off on slew at 7 pins of one net. Flat timing meets setup and hold and misses the clock limits. The release
run, `make signoff` from a fresh clone of 4ba86ed, takes about eight hours on this machine, longer than one session, and
was in its second invocation when this was written (`runs/btb_signoff_release.rst`). Since cee130a the flow insets the
top's core by a row at the north and south edges, builds the top's clock tree from SLVT buffers and repairs slew after
global routing with 35% in hand, which at global routing clears the three open items' causes (`runs/btb_top_trials.rst`);
that flow has not yet been routed. The figures below come from the layouts named in each row, not from cee130a.

## Targets and results

Figures from the runs named. Every figure that rests on the register files or on the bank's memories is an estimate,
because their Liberty views are typical-only (derated 10%). Sign-off figures come from `signoff run`, the others from the
project's own scripts. "Clean run" is the `make signoff` run of `runs/btb_signoff_clean.rst`: a fresh clone and an empty
build folder, stages up to the top's routing from its first invocation (e8c6ae4), the rest from its last (ad8424b).
"ECO of dda0cd4" is that commit's `make top-eco` on a copy of the clean run's routed top, followed by `signoff run
signoff/btb_top.toml --record` (`runs/btb_clock_skew.rst`, section Port registers and slew on the clean run's layout);
its figures are those of `runs/signoff.csv`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained new allocations, lookup every cycle | at least 500 per 1000 cycles | 838 | ECO of dda0cd4, top sign-off (bench `+test=workload`) | dda0cd4 |
| First-level lookup to result, uncontended | at most 5 cycles | 4 | same run, bench `+test=latency` | dda0cd4 |
| Farthest bank lookup to result, uncontended | at most 7 cycles | 7 | same run, bench `+test=latency` | dda0cd4 |
| Mutants caught (all / control logic) | 85% / 70% | top 100% / 90% (survivors 96 and 104); bank 93% / 100% | top: `signoff run --only mutants`; bank: clean run | 4ba86ed; ad8424b |
| Surviving mutants proved equivalent | every survivor that no port shows | bank 2 of 2, top 1 of 2 (96); top 104 survives, see Status | `make mutant-proofs` in the clean run's clone (4 min 29 s) | 48a36f5 |
| Bank one-match invariant on the RTL | no two ways of a set match | all 12 bench tests pass with the check; 2 bad inputs fail on it | `make one-match` in the clean run's clone (7 min 45 s) | 48a36f5 |
| Line and branch coverage over all runs | 90% / 90% | top 100% / 100%, bank 100% / 100% | clean run, both sign-offs | ad8424b |
| Outline, 2:1 at 54% starting utilization | 198.99 by 397.98 um, at most 79,194.1 um2 | 198.99 by 397.98 um, 79,194 um2 | ECO of dda0cd4, top sign-off (`die_area_um2`) | dda0cd4 |
| `btb_bank` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | clean run | ad8424b |
| `btb_bank` setup at SS, hold at FF | met | +71.5 ps, +4.4 ps | same run | ad8424b |
| `btb_bank` static IR drop, DRC, LVS | 1% (of 3%), clean | 0.54%, DRC 0, LVS pass | same run | ad8424b |
| `btb_top` global routing | no overflow without `-allow_congestion` | 0 after 3 rounds | clean run (flow log) | e8c6ae4 |
| `btb_top` detailed routing | 0 violations, no pass bound | 0 after 23 passes (2 h 6 min, 8 threads, on a shared machine) | clean run (flow log) | e8c6ae4 |
| `btb_top` setup at SS, hold at FF (sign-off) | met | +7.8 ps, +6.0 ps | ECO of dda0cd4 | dda0cd4 |
| `btb_top` registers on port paths | within 55.6 ps of the mean | 48.6 ps (in the ECO); clocks check passes | same | dda0cd4 |
| `btb_top` slew at SS | 320 ps | **331.9 ps at 7 pins** of one net (3 pins at TT, 7 at FF) | same | dda0cd4 |
| `btb_top` DRC, LVS, routing | clean | DRC 0, LVS pass, routing clean | same | dda0cd4 |
| `btb_top` static IR drop, clock slew | 2% (of 3%), under 60 ps at TT | 1.68%, clock slew within the limit | same | dda0cd4 |
| `btb_top` sign-off verdict | SIGNOFF PASS | **not passed**: electrical fails on the slew pins; every other check passed. The run's verdict was FAIL because `signoff/pending` still held rows for the items that it closed; it has not been run again since those rows were removed | same | dda0cd4 |
| Flat timing, both levels, `func` and `shift` at SS and FF | met, with the clock limits | setup +22.7 ps, hold +14.1 ps at SS and +4.4 ps at FF; clock limits missed | `make flat-timing` on the ECO of dda0cd4 | dda0cd4 |
| Clock limits (flat timing) | insertion 700 ps at SS, skew 75 ps within and across levels | **missed**: insertion 752.8 ps, skew within the top 96.7 ps, top to banks 112.0 to 113.5 ps (SS) and 83.7 to 84.3 ps (FF). On the layout of 3ff43c5 the ECO met all of them (`runs/btb_clock_skew.rst`) | same | dda0cd4 |
| Floorplan, physical and scan checks | every check | four-state PASS; physical PASS both levels (column 54.91 um, top SLVT 4.3%); floorplan 101 of 101 and its bad inputs; scan shift PASS, 11 chains (3,899 and 3,904 flops in the top); scan inputs PASS | clean run | ad8424b |
| Hand-off views and their content check | every view passes | 18 views written; 17 pass, the top's GDS fails (23 nm past the outline) | clean run, `make handoff` | ad8424b |
| Cells at synthesis | bank 20,000 and top 16,000 planned; top at most 48,000 | bank 10,392, top 35,718 | clean run, synthesis | e8c6ae4 |
| CI on a fresh clone, empty `HOME` | passes, about 20 minutes | passed in 15 min 2 s, beside the release run's bank routing | `.ci/run` | 4ba86ed |

## Status

The bank is closed: it signs off in the clean run and repeats its layout of 06461c7 exactly. The top is open. Its
layout of 3ff43c5 signed off (SIGNOFF PASS with 30 checks) and met every flat timing and clock limit with the post-route
ECO of 966062f and fe89979 (`runs/btb_clock_skew.rst`). The clean run rebuilt the top from synthesis and came out with
a wider clock. The ECO of dda0cd4 closed that layout's setup and port-register misses, and left slew at 7 pins and
the clock limits of flat timing.

Closed, with the run that showed it:

- Global routing without overflow and detailed routing to zero violations with no pass bound (clean run).
- `btb_bank` SIGNOFF PASS, 28 checks, IR 0.54% (clean run).
- Top setup (+7.8 ps), hold (+6.0 ps) and registers on port paths (48.6 ps against 55.6 ps) at sign-off, with DRC,
  LVS, routing and IR (1.68%) clean (ECO of dda0cd4).
- Flat timing's setup and hold at SS and FF in both modes (ECO of dda0cd4).
- The four-state, physical, floorplan and scan checks (clean run; see the run record for each).
- Mutant 96 proved equivalent, the bank's one-match invariant checked on the RTL (48a36f5).

Open, each listed in `signoff/pending` with its figure. The figures are those of the clean run's layout; cee130a
changes the flow for each of the first three items, and its `make signoff` run has not yet reached detailed routing.

- Top slew: 331.9 ps at SS against 320 ps at 7 pins, all on one net (`net10585`, a buffer driving 38 gate inputs over
  35 um), after the ECO stepped its driver to SLVT (ECO of dda0cd4). It needs a buffer and a new route of the net. A
  reroute of the touched nets alone was tried on the bank: it routes clean, but costs about as much as a full detailed
  route (`runs/btb_top_trials.rst`), so the fix belongs before detailed routing.
- Flat timing's clock limits on the clean run's layout: insertion 752.8 ps, skew within the top 96.7 ps, top to banks
  up to 113.5 ps at SS (ECO of dda0cd4). Attempts are recorded in `runs/btb_clock_skew.rst` (threshold-voltage steps,
  trunk phases, a port phase) and `runs/btb_top_trials.rst` (an SLVT tree, through global routing only).
- The hand-off check fails the top's GDS, which reaches 23 nm past the outline at the north and south edges (supply via
  stacks on the edge rails and the straps over them). Insetting the core by one row at both edges was tried through
  global routing (`runs/btb_top_trials.rst`) and is not in the flow.
- Release 1.0: one `make signoff` run in one piece from a fresh clone, recorded. The release run of 4ba86ed repeated
  the clean run's layout through the top's routing passes it reached, but on this machine `make signoff` takes about
  eight hours, four to five of them in the top's detailed routing, so it could not end in the session that started
  it (`runs/btb_signoff_release.rst`).

Known weaknesses:

- Mutant 104 of the top survives: its counter copy lands one edge early, which the interface's snapshot rule allows.
- The bank's Liberty view reads hold on its `result` and `event` outputs up to 24.9 ps better than flat timing at SS
  (one clock-to-output arc from the longest path), so flat timing is the check for those paths.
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
| `make ci` | The test command: function checks, coverage and mutants, four-state check, the bank through placement, floorplan check and its bad inputs, the flat timing, sign-off and routing-pass table scripts on their bad inputs, early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on the bank and then on the top's ECO variant, then every own check and bad-input test and the hand-off views |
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
