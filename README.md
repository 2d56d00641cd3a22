# Dollarbird-BTB

Dollarbird-BTB is the allocation and replacement engine of a two-level branch target buffer for a server core, in ASAP7 at
900 MHz. Fetch looks up one 64-byte block every cycle in both levels. Retire reports taken branches that missed, a coalescing
buffer and a fill tracker turn them into first-level entries, first-level victims move down to four second-level banks, and
second-level hits move back up. The top level `btb_top` holds the first level (ten 64x64 register files), the allocation
path, the APB registers and a 576-bit fill-bus register stage. The hardened partition `btb_bank` holds one second-level bank
of 256 sets by 4 ways (six SRAM macros) and its write queue, and is placed four times.

![btb_top after routing](runs/btb_top_route.png)

## Targets and results

Figures from the runs named. Every figure that rests on the register files or on the bank's memories is an estimate,
because their Liberty views are typical-only (derated 10%). Sign-off figures come from `signoff run`, the others from the
project's own scripts. The picture above is the first floorplan's routed top (commit 1f7dd99); the second floorplan's top
is placed and globally routed, and its detailed route had not ended at the commit below.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained new allocations, lookup every cycle | at least 500 per 1000 cycles | 838 | `make ci` (bench `+test=workload`) in a fresh clone | 388e260 |
| First-level lookup to result, uncontended | at most 5 cycles | 4 | same run, bench `+test=latency` | 388e260 |
| Farthest bank lookup to result, uncontended | at most 7 cycles | 7 | same run, bench `+test=latency` | 388e260 |
| Mutants caught (all / control logic) | 85% / 70% | top 100% / 90%, bank 93% / 100% | same run (top); `signoff run signoff/btb_bank.toml --only design,bench,mutants` (bank) | 388e260 |
| Line and branch coverage over all runs | 90% / 90% | 100% / 100% | same run (coverage) | 388e260 |
| Outline, 2:1 at 54% starting utilization | 198.99 by 397.98 um, at most 79,194.1 um2 | 198.99 by 397.98 um, 79,194 um2; every cell and macro 54.0% | `flow/btb_top/die.tcl` in the top's floorplan | a8e8e8d |
| `btb_bank` outline | sized to its content | 72.036 by 181.44 um, logic 42.4% of the rows | `make bank-physical` | 048ea73 |
| `btb_bank` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/btb_bank.toml --record` | 048ea73 |
| `btb_bank` setup at SS, hold at FF | met | +71.5 ps, +4.4 ps | same run | 048ea73 |
| `btb_bank` static IR drop | 1% (of 3%) | 0.54%, fed at the top's landing points | same run (ir) | 048ea73 |
| `btb_bank` DRC, LVS, routing | clean | 0, pass, 0 | same run | 048ea73 |
| `btb_bank` SLVT share | at most 35% | 11.8% of logic cells (7.9% of area) | `make bank-physical` | 048ea73 |
| `btb_top` floorplan and scan targets on the placed top | every check | 101 of 101 (widest plain channel 1.66 um, spine 35.10 um against 34.83 um needed) | `make top-check` | a8e8e8d |
| `btb_top` global routing | no overflow without `-allow_congestion` | 0 after 22 rounds | `make top-grt` | 05eea65 |
| `btb_top` setup and hold after global routing | met | -31.6 ps (TNS -63 ps), +6.1 ps (flow estimate) | same run | 05eea65 |
| `btb_top` sign-off verdict, flat timing, scan shift, IR, DRC, LVS | SIGNOFF PASS and every own check | not yet run on the second floorplan | | |
| Cells at synthesis | bank 20,000 and top 16,000 planned; top at most 48,000 (1.5 x 32,000) | bank 10,392, top 35,718 | synthesis (`die.tcl`) | a8e8e8d |

## Status

Both levels are built from a clean checkout by `make`. The second floorplan follows the specification's fixed outline,
198.99 by 397.98 um: each bank is sized to its content (72.036 by 181.44 um) and stands in a corner, and the top takes the
cross that the banks leave, a 54.91 um column from north to south and a 35.10 um spine from west to east
(`runs/btb_closure_floorplan.rst`).

The bank is signed off on its new outline: `signoff run signoff/btb_bank.toml --record` gives SIGNOFF PASS with 27
checks, its drop analysis fed only at the landing points of the top's new grid. Its views are now corrected for input
slew and derates, which hid the first pass's demote-path miss from the top's sign-off.

The top is placed and passes the floorplan check (101 checks), and its global route ends with zero overflow without
`-allow_congestion`. Its detailed route, with no pass bound, had 3 violations left after 42 passes (about 4 h 40 min) and
had not ended at this commit, so its sign-off, flat timing, scan shift, IR drop, DRC and LVS are not yet measured on the
second floorplan. The violations lie at the crossing's east edge, where banks 1 and 3 meet it. `make ci` in a fresh clone of 388e260 with an empty `HOME`
passed in 10 min 19 s (`ci: 1 passed, 0 failed`).

The design is not signed off. Every miss of the first floorplan's top still stands in `signoff/pending` with its
figure, until the second floorplan's top is measured. Open:

- The top's detailed route (10 violations after 28 passes, still running), sign-off, flat timing at both corners in both
  modes with the clock limits and the port-group table, scan shift and hand-off views on the second floorplan.
- The ECO stage (`make top-eco`) is written and was run on a copy of the bank, where it cleared 47 slew misses and ended
  at 0 router violations, but not yet on the top. It destroys every signal wire and routes again, so on the top it costs
  a detailed route.
- Two of the top's 20 control mutants survive: the coalescing age count (96) is equivalent by argument, and the counter
  copy (104) is allowed by the interface's snapshot rule.
- Two of the bank's 30 mutants survive, argued equivalent, not proven by a tool: the way-match priority
  (`btb_bank_lookup.sv:135`) differs only when two ways of a set match one lookup, which the bench now asserts never
  happens on its model of the bank, and an inverted clock on one write-queue entry's gate (`btb_clock_gate.sv:10`).
- The bench reaches the tracker's one- and two-cycle cases through the ports, but it cannot tell the P13 fault (a match
  released between the compare's two cycles) from a later release.
- The top synthesized to 35,718 cells against the 16,000 planned (its limit is 1.5 times 32,000).
- The bank's write queue, at the largest allowed depth of 12, fills in the workload run and drops 147 demotions.

## Building

The project needs the tools of this machine: `signoff` (the sign-off command, which alone signs off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13,
Python 3, and `rumur` (Debian package) for the protocol models. The build folder is `build/`. Flow runs use 8 threads
(`NUM_CORES` in the Makefile), which makes them repeat exactly. `scripts/stage_sync.py` runs before each flow stage: it
keeps the results of every stage whose inputs are unchanged by content, and removes those from the first changed stage on.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks, coverage and mutants, four-state check, the bank through placement, floorplan check and its bad inputs, early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on the bank and then the top, then every own check and bad-input test and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of both levels in `build/handoff`, after sign-off |
| `make bench`, `make fourstate`, `make model` | The testbench through `signoff run --only design,bench`, the four-state reset check, the Murphi models |
| `make bank-views`, `make bank-signoff` | The bank to GDS with its LEF, Liberty and clock figures for the top, and its sign-off |
| `make top-place`, `make top-cts`, `make top-final`, `make top-signoff` | The top through each stage, and its sign-off |
| `make top-check`, `make bank-physical`, `make top-physical` | Floorplan and scan targets on the placed top; SLVT share, utilization, channels and the column on the final databases |
| `make bank-eco`, `make top-eco` | Post-route ECO on the finished layout: repair, route again, report and stream as the `eco` variant |
| `make top-congestion-image` | The congestion map at global routing (`runs/btb_top_congestion.png`) |
| `make flat-timing` | Flat timing of both levels in `sta` with each level's extracted parasitics, `func` and `shift` at SS and FF |
| `make scan-shift` | Scan shift simulation through every chain of the bank and of the top |
| `make power-sources` | The bump and landing feed points for sign-off's drop analysis |

`.ci/run` installs what the checks use and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, macros, clock gates and synchronizers behind wrappers |
| `macros/` | Behavioural model of the `fakeregfile_64x64` register file |
| `model/` | Reference model for the testbench and the Murphi models |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/` | Four-state check, scan shift simulation, and bad inputs for every own check (`tests/cases`) |
| `constraints/` | SDC for each level in `func` and `shift` |
| `flow/` | ORFS configuration and hook scripts of each level, and hooks both share |
| `scripts/` | Floorplan, physical, flat timing and port path checks, feed points, stage dates, pictures |
| `signoff/` | Sign-off configurations, the specification's limits, feed points |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Run table, sign-off figures, run records, pictures and report excerpts |
