# Dollarbird-BTB

Dollarbird-BTB is the allocation and replacement engine of a two-level branch target buffer for a server core, in ASAP7 at
900 MHz. Fetch looks up one 64-byte block every cycle in both levels. Retire reports taken branches that missed, a coalescing
buffer and a fill tracker turn them into first-level entries, first-level victims move down to four second-level banks, and
second-level hits move back up. The top level `btb_top` holds the first level (ten 64x64 register files), the allocation
path, the APB registers and a 576-bit fill-bus register stage. The hardened partition `btb_bank` holds one second-level bank
of 256 sets by 4 ways (six SRAM macros) and its write queue, and is placed four times.

![btb_top after routing](runs/btb_top_route.png)

Release 1.0 has not been made. The `make signoff` run from a fresh clone (`runs/btb_signoff_clean.rst`) needed five
invocations, and its top misses sign-off by small margins, so the run that the release needs is still to be made.

## Targets and results

Figures from the runs named. Every figure that rests on the register files or on the bank's memories is an estimate,
because their Liberty views are typical-only (derated 10%). Sign-off figures come from `signoff run`, the others from the
project's own scripts. "Clean run" is the `make signoff` run of `runs/btb_signoff_clean.rst`: a fresh clone and an empty build folder,
stages up to the top's routing from its first invocation (e8c6ae4), the rest from its last (ad8424b).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained new allocations, lookup every cycle | at least 500 per 1000 cycles | 838 | clean run, top sign-off (bench `+test=workload`) | ad8424b |
| First-level lookup to result, uncontended | at most 5 cycles | 4 | same run, bench `+test=latency` | ad8424b |
| Farthest bank lookup to result, uncontended | at most 7 cycles | 7 | same run, bench `+test=latency` | ad8424b |
| Mutants caught (all / control logic) | 85% / 70% | top 100% / 90% (survivors 96 and 104); bank 93% / 100% | same run, both sign-offs | ad8424b |
| Surviving mutants proved equivalent | every survivor that no port shows | bank 2 of 2, top 1 of 2 (96); top 104 survives, see Status | `make mutant-proofs` in the clean run's clone (4 min 29 s) | 48a36f5 |
| Bank one-match invariant on the RTL | no two ways of a set match | all 12 bench tests pass with the check; 2 bad inputs fail on it | `make one-match` in the clean run's clone (7 min 45 s) | 48a36f5 |
| Line and branch coverage over all runs | 90% / 90% | top 100% / 100%, bank 100% / 100% | clean run, top sign-off | ad8424b |
| Outline, 2:1 at 54% starting utilization | 198.99 by 397.98 um, at most 79,194.1 um2 | 198.99 by 397.98 um, 79,194 um2 | clean run, top sign-off (`die_area_um2`) | ad8424b |
| `btb_bank` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | clean run | ad8424b |
| `btb_bank` setup at SS, hold at FF | met | +71.5 ps, +4.4 ps | same run | ad8424b |
| `btb_bank` static IR drop, DRC, LVS | 1% (of 3%), clean | 0.54%, DRC 0, LVS pass | same run | ad8424b |
| `btb_top` global routing | no overflow without `-allow_congestion` | 0 after 3 rounds | clean run (flow log) | e8c6ae4 |
| `btb_top` detailed routing | 0 violations, no pass bound | 0 after 23 passes (2 h 6 min, 8 threads, on a shared machine) | clean run (flow log) | e8c6ae4 |
| `btb_top` setup at SS, hold at FF (sign-off) | met | **-0.24 ps** (1 endpoint, `fill_in_data[264]`), +8.8 ps (the ECO variant) | clean run, top sign-off | ad8424b |
| `btb_top` DRC, LVS, routing | clean | DRC 0, LVS pass, routing clean | same run | ad8424b |
| `btb_top` static IR drop, clock slew | 2% (of 3%), under 60 ps at TT | 1.68% (11.8 mV), 40.0 ps | same run | ad8424b |
| `btb_top` sign-off verdict | SIGNOFF PASS | **SIGNOFF FAIL**: slack, clocks (port registers 56.5 ps from the mean, limit 55.6), electrical (slew 343 ps at 15 pins, limit 320), record | same run | ad8424b |
| Flat timing, both levels, `func` and `shift` at SS and FF | met, with the clock limits | setup and hold met (+15.4 ps and +14.1 ps at SS, +4.4 ps hold at FF); clock limits missed | clean run, `make flat-timing` | ad8424b |
| Clock limits (flat timing, SS) | insertion 700 ps, skew 75 ps within and across levels | **missed**: insertion 761.4 ps, skew within the top 105.3 ps, top to banks up to 122.2 ps (SS) and 87.6 ps (FF). On the layout of 3ff43c5 the ECO met all of them (`runs/btb_clock_skew.rst`) | same | ad8424b |
| Floorplan, physical and scan checks | every check | four-state PASS; physical PASS both levels (column 54.91 um, top SLVT 4.3%); floorplan 101 of 101 and its bad inputs; scan shift PASS, 11 chains (3,899 and 3,904 flops in the top); scan inputs PASS | clean run | ad8424b |
| Hand-off views and their content check | every view passes | 18 views written; 17 pass, the top's GDS fails (23 nm past the outline) | clean run, `make handoff` | ad8424b |
| Cells at synthesis | bank 20,000 and top 16,000 planned; top at most 48,000 | bank 10,392, top 35,718 | clean run, synthesis | e8c6ae4 |
| CI on a fresh clone, empty `HOME` | passes, about 20 minutes | passed in 10 min 29 s | `.ci/run` | 48a36f5 |

## Status

The bank is closed: it signs off in the clean run and repeats its layout of 06461c7 exactly. The top is open. Its
layout of 3ff43c5 signed off (SIGNOFF PASS with 30 checks) and met every flat timing and clock limit with the post-route
ECO of 966062f and fe89979 (`runs/btb_clock_skew.rst`). The clean run rebuilt the top from synthesis with the functional
SDC's scan-input exception, and that layout came out with a wider clock (134.9 ps of spread at SS before the ECO,
against 108.4) and a setup margin of -0.5 ps after routing. The ECO then left it 0.24 ps short of setup.

Closed, with the run that showed it:

- Global routing without overflow and detailed routing to zero violations with no pass bound (clean run).
- `btb_bank` SIGNOFF PASS, 28 checks, IR 0.54% (clean run).
- Top DRC, LVS, routing, IR (1.68%), clock slew (40.0 ps), coverage, mutants and bench (clean run).
- Flat timing's setup and hold at SS and FF in both modes (clean run).
- The four-state, physical, floorplan and scan checks (clean run; see the run record for each).
- The top's finish stage from a clean checkout: the edge rails are now joined ahead of the final report (3f69a02, 8d08c0a).
- Mutant 96 proved equivalent, the bank's one-match invariant checked on the RTL (48a36f5).

Open, each listed in `signoff/pending` with its figure:

- Top setup at SS: -0.24 ps at `fill_in_data[264]` (clean run). The flow's own timing read +7.1 ps after the ECO.
- Top registers on port paths: 56.5 ps from the mean against 55.6 ps, nine fill stage registers (clean run). The clock
  step has no term for port registers yet. A phase that steps the leaf cells above late port registers was written and
  tried on the clean run's base, but it found 52 port registers where sign-off counts 978, so it was not kept.
- Top slew: 343 ps at SS against 320 ps at 15 pins (clean run), left by the flow's repair.
- Flat timing's clock limits on the clean run's layout: insertion 761.4 ps, skew within the top 105.3 ps, top to banks
  up to 122.2 ps at SS. Three attempts at the clock are recorded in `runs/btb_clock_skew.rst`. The ECO's clock step met
  the limits on the layout of 3ff43c5 but not on this one, where its trunk phases could not keep setup.
- The hand-off check fails the top's GDS, which reaches 23 nm past the outline at the north and south edges (supply via
  stacks on the edge rails and the straps over them). The fix is to inset the core by one row at both edges.
- One `make signoff` run in one piece. `scripts/stage_sync.py` records a stage's inputs before the stage runs, so a
  failed stage's log was kept and dated in the clean run, and had to be removed by hand.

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
Makefile), which makes them repeat exactly. `scripts/stage_sync.py` runs before each flow stage: it keeps the results of
every stage whose inputs are unchanged by content, and removes those from the first changed stage on.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks, coverage and mutants, four-state check, the bank through placement, floorplan check and its bad inputs, early sign-off of both levels |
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
