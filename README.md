# Dollarbird-BTB

Dollarbird-BTB is the allocation and replacement engine of a two-level branch target buffer for a server core, in ASAP7 at
900 MHz. Fetch looks up one 64-byte block every cycle in both levels. Retire reports taken branches that missed, a coalescing
buffer and a fill tracker turn them into first-level entries, first-level victims move down to four second-level banks, and
second-level hits move back up. The top level `btb_top` holds the first level (ten 64x64 register files), the allocation
path, the APB registers and a 576-bit fill-bus register stage. The hardened partition `btb_bank` holds one second-level bank
of 256 sets by 4 ways (six SRAM macros) and its write queue, and is placed four times.

![btb_top after routing, the layout of the port repairs run](runs/btb_top_route.png)

The design is commit 7dedaa0, as built by the port repairs run (later commits change documents and run records only): one `make signoff` in a fresh clone with an empty build
folder, in one invocation (`runs/btb_signoff_port_repairs.rst`). Both levels give SIGNOFF PASS there, and every own check
passes, flat timing with the specification's clock limits included. Every figure below comes from that run unless its row
names another.

Since release 1.1 (bf37492, `doc/release-1.1.rst`) the RTL has three repairs at the ports: records of one block that
arrive through aliasing addresses merge in the coalescing buffer, allocations of new blocks into one first-level set run
every cycle instead of every third, and a counter read that meets a core reset reports it exactly once. The top was
synthesized and laid out again, and its post-route ECO steps each bank's clock branch on its own. The bank's RTL and
layout scripts are unchanged. Release 1.0 (8fa5f24, `doc/release-1.0.rst`) came before release 1.1's clock tree step.

## Targets and results

Figures from the runs named. Every figure that rests on the register files or on the bank's memories is an estimate,
because their Liberty views are typical-only (derated 10%). Sign-off figures come from `signoff run`, the others from the
project's own scripts. "Port repairs run" is the `make signoff` run of `runs/btb_signoff_port_repairs.rst` on 7dedaa0.
`doc/signoff_tables.inc` and `doc/flat_timing_tables.inc` hold its tables.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained new allocations, lookup every cycle | at least 500 per 1000 cycles | 873 | port repairs run, top sign-off (bench `+test=workload`) | 7dedaa0 |
| New allocations into one first-level set | at least 500 in every 1000 cycles | 987 to 1,012 per 1000 cycles between counter reads; the tightest stretch that the reads bound, at least 1,016 cycles, holds 1,088 (500 needed) | same, bench `+test=same_set` | 7dedaa0 |
| First-level lookup to result, uncontended | at most 5 cycles | 4 | same, bench `+test=latency` | 7dedaa0 |
| Farthest bank lookup to result, uncontended | at most 7 cycles | 7 | same, bench `+test=latency` | 7dedaa0 |
| Mutants caught (all / control logic) | 85% / 70% | top 100% / 90% (survivors 96 and 105); bank 93% / 100% | port repairs run, both sign-offs | 7dedaa0 |
| Surviving mutants proved equivalent | every survivor that no port shows | bank 2 of 2, top 1 of 2 (96); top 105 survives, see Status | port repairs run, `make mutant-proofs` (every proof proven, every case refuted) | 7dedaa0 |
| Mutant 105 against the counter read rule | an error-free read returns the counter of a `clk` edge inside the read | design and mutant both keep it (k-induction at 40 steps); every other port matches; the bad input is refuted at step 43 | same | 7dedaa0 |
| Bank one-match invariant on the RTL | no two ways of a set match | every bench test passes with the checks; both bad inputs fail on them | port repairs run, `make one-match` | 7dedaa0 |
| Line and branch coverage over all runs | 90% / 90% | top 100% / 100%, bank 100% / 100% | port repairs run, both sign-offs | 7dedaa0 |
| Outline, 2:1 at 54% starting utilization | 198.99 by 397.98 um, at most 79,194.1 um2 | 198.99 by 397.98 um, 79,194 um2 | port repairs run, top sign-off (`die_area_um2`) | 7dedaa0 |
| `btb_bank` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks (the lock check not applicable in the fresh clone, passed in the working build); with `--release` in the working build, 28 checks | port repairs run; `--release` in the working build | 7dedaa0 |
| `btb_bank` setup at SS, hold at FF | met | +71.5 ps, +4.4 ps | same | 7dedaa0 |
| `btb_bank` static IR drop, DRC, LVS | 1% (of 3%), clean | 0.54%, DRC 0, LVS pass | same | 7dedaa0 |
| `btb_top` global routing | no overflow without `-allow_congestion` | 0 (22.32% of the resources used) | port repairs run (flow log) | 7dedaa0 |
| `btb_top` detailed routing | 0 violations, no pass bound | 0 after 17 passes (1 h 2 min at 14 threads); the databases byte for byte those of the working build's layout | port repairs run (flow log) | 7dedaa0 |
| `btb_top` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (the lock check not applicable in the fresh clone, passed in the working build); with `--release` in the working build, 30 checks | port repairs run; `--release` on the same layout in the working build | 7dedaa0 |
| `btb_top` setup at SS, hold at FF | met | +22.1 ps, +8.6 ps | same | 7dedaa0 |
| `btb_top` registers on port paths | within 55.6 ps of the mean | 30.8 ps | same | 7dedaa0 |
| `btb_top` slew at SS | 320 ps | 283.4 ps, no pin over | same | 7dedaa0 |
| `btb_top` DRC, LVS, routing | clean | DRC 0, LVS pass, routing clean | same | 7dedaa0 |
| `btb_top` static IR drop, clock slew | 2% (of 3%), under 60 ps at TT | 1.27%; 40.2 ps | same | 7dedaa0 |
| Flat timing, both levels, `func` and `shift` at SS and FF | met, with the clock limits | all four runs PASS: setup +22.1 ps and hold +10.6 ps at SS, hold +4.4 ps at FF | port repairs run, `make flat-timing` (`runs/flat_timing`) | 7dedaa0 |
| Clock limits (flat timing) | insertion 700 ps at SS, skew 75 ps within and across levels | insertion 642.7 ps; skew within the top 38.9 ps (SS) and 57.6 ps (FF); top to banks 57.7 to 59.1 ps (SS) and 56.1 to 65.5 ps (FF); within each bank 69.9 ps (SS) and 43.9 ps (FF) | same | 7dedaa0 |
| Floorplan, physical and scan checks | every check | four-state PASS; physical PASS both levels (column 54.91 um, top SLVT 7.3% of logic area); floorplan 101 of 101 and its bad inputs; scan shift PASS, 11 chains in the top (3,910 and 3,916 flops in the longest), 2 in the bank; scan inputs PASS, 11 ports and 11 scan flops | port repairs run | 7dedaa0 |
| Hand-off views and their content check | every view passes | 18 views written, all 18 pass (top GDS: one top cell of 224 cells, four `btb_bank` instances, inside the outline) | port repairs run, `make handoff` | 7dedaa0 |
| Cells at synthesis | bank 20,000 and top 16,000 planned; top at most 48,000 | bank 10,392, top 35,198 | port repairs run, both sign-offs (`synth_cells`) | 7dedaa0 |
| `make signoff` from a clean checkout | one invocation | 2 h 37 min 42 s (12:37:10 to 15:14:52), one invocation, `signoff: every own check passed` | port repairs run | 7dedaa0 |
| CI on a fresh clone, empty `HOME` | passes, about 20 minutes | passed in 12 min 7 s, alone on the machine (30 min 7 s on 4864787 at the lowest priority beside the port repairs run's bank stages) | `.ci/run` | 4c71644 |

## Status

Closed, with the run that showed it (port repairs run unless named):

- One `make signoff` run from a clean checkout, in one invocation, with every own check passed.
- Both levels SIGNOFF PASS: the bank with 27 checks, the top with 29 checks, the outline goals included. The bank's
  RTL and flow are those of release 1.1 but for a comment, and its sign-off figures equal release 1.1's.
- The three port faults of release 1.1: aliasing records, the allocation rate into one set and a counter read that
  meets a core reset. Each has a test that fails on release 1.1 and passes now (`runs/btb_signoff_port_repairs.rst`).
- Global routing without overflow and detailed routing to zero violations with no pass bound.
- Flat timing at SS and FF in both modes, with the specification's clock limits: insertion 642.7 ps, skew within the top
  38.9 ps and top to banks at most 59.1 ps at SS.
- The hand-off views: all 18 pass their content check.
- The four-state, physical, floorplan and scan checks.
- Mutant 96 proved equivalent, the bank's one-match invariant checked on the RTL.

Open:

- Nothing that a target names. The known weaknesses below stay. The design is not marked as a release; release 1.1
  (bf37492) is the last one.

Known weaknesses:

- Mutant 105 of the top survives: its counter copy lands one edge early, which the interface's snapshot rule allows.
  No port test can tell it from the design, because both copy edges lie inside the read and only the read data
  differs. `make mutant-proofs` holds both to that rule, with `pclk` at no more than half the `clk` frequency, from a
  start of all zeros and without metastability.
- The bank's Liberty view reads more slack than flat timing on its outputs, in setup as well as in hold, because one
  clock-to-output arc serves both checks. Setup reads up to 2.9 ps better in `func` (`result`, FF) and up to 8.9 ps on
  `scan_out` in `shift` (FF), hold up to 9.8 ps at FF and 20.7 ps at SS (port repairs run, `make flat-timing`,
  `runs/flat_timing`; release 1.1 read up to 4.4 and 10.9 ps better in setup). Flat timing is therefore the check for
  those paths. Their flat setup slack is 584.2 ps or more, and their worst flat hold at FF is 5.4 ps (`u_bank3`'s
  result target into the top's lookup stage).
- A stream of new blocks into one first-level set sends every victim to one bank at nearly one a cycle, more than its
  write queue can take, and the dropped demotions lose their blocks, as the interface allows. The promotion run's
  contest case loses 27 of 64 new blocks with 38 queue drops counted, and the case can only bound the losses by the
  drops, since the counters do not say which drops were demotions.
- The bank's write queue, at its largest allowed depth of 12, drops 189 of the workload's 3,660 demotions (5.2%,
  `tests/queue_load/run.sh`; 133 of 3,558 in release 1.1, whose allocations into one set were slower).
- `flow/btb_top/clock_tree.tcl` repeats most of `flow/common/post_cts.tcl`, which the bank keeps unchanged so that its
  signed-off layout rebuilds from the same script.
- The SDC views source `/opt/signoff/sdc.tcl`, so they need the sign-off tool's helpers to be read.
- The top synthesized to 35,198 cells against the 16,000 planned.
- The new tests for the three port faults run inside three existing runs (`contexts`, `same_set`, `reset_core`),
  because sign-off takes at most twelve runs.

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
