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
project's own scripts. The runs of commit 1f7dd99 are those of one `make signoff` on the existing build.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained new allocations, lookup every cycle | at least 500 per 1000 cycles | 849 | `signoff run signoff/btb_top.toml` (bench `+test=workload`) | 1f7dd99 |
| First-level lookup to result, uncontended | at most 5 cycles | 4 | same run, bench `+test=latency` | 1f7dd99 |
| Farthest bank lookup to result, uncontended | at most 7 cycles | 7 | same run, bench `+test=latency` | 1f7dd99 |
| Mutants caught (all / control logic) | 85% / 70% | bank 93% / 100%, top 93% / 70% | `signoff run` of each level (mutants) | e639676, 1f7dd99 |
| Line and branch coverage over all runs | 90% / 90% | 100% / 100% | `signoff run signoff/btb_top.toml` (coverage), and `make ci` | 1f7dd99 |
| `btb_bank` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/btb_bank.toml` in `make signoff` | 1f7dd99 |
| `btb_bank` setup at SS, hold at FF | met | +8.4 ps, +4.8 ps | same run | 1f7dd99 |
| `btb_bank` static IR drop | 1% (of 3%) | 0.50%, fed at the top's 256 VDD and 297 VSS landing points | same run (ir) | 1f7dd99 |
| `btb_bank` DRC, LVS, routing | clean | 0, pass, 0 | same run | 1f7dd99 |
| `btb_bank` SLVT share | at most 35% | 11.7% of logic cells (7.8% of area) | `make bank-physical` | 1f7dd99 |
| `btb_top` sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 21 passed, 7 open (every miss listed), and 2 pending rows that no longer failed | `signoff run signoff/btb_top.toml --record` | 8038143 |
| `btb_top` setup at SS, hold at FF | met | -81.3 ps (280 endpoints), +2.8 ps | same run (slack) | 1f7dd99 |
| `btb_top` slew | 320 ps | 792 pins over at SS, worst 525 ps | same run (electrical) | 1f7dd99 |
| `btb_top` static IR drop | 2% (of 3%) | 4.24% VDD, 3.67% VSS, with the banks' load | `signoff run signoff/btb_top.toml --record` (ir) | 8038143 |
| `btb_top` DRC, LVS, routing | clean | 141 markers, 44 shorted nets, 609 router violations | same run (drc, lvs, routing) | 1f7dd99 |
| `btb_top` SLVT share | at most 35% | 6.1% of logic cells (4.1% of area) | `make top-physical` | 1f7dd99 |
| Flat timing, func | met at SS and FF | SS setup -85.3 ps, hold -2.1 ps; FF +204.7 ps, +2.8 ps | `make flat-timing` (`runs/flat_timing`) | 1f7dd99 |
| Flat timing, shift | met at SS and FF | SS setup +1,121.6 ps, hold -2.1 ps; FF +1,485.6 ps, +2.8 ps | same | 1f7dd99 |
| Scan shift through every chain | every chain | bank 2 of 2, top 11 of 11 (routed netlists) | `make scan-shift` (`runs/scan_shift`) | 1f7dd99 |
| Outline, 2:1 | 54% starting utilization | 208.44 by 416.88 um, 86,894 um2; 53.8% of the spine, 49.2% flat | `flow/btb_top/die.tcl` at synthesis | c8e04e0 (RTL freeze) |
| Channel between the banks of a row | at most 12 um | 11.88 um | `make top-physical` | 1f7dd99 |
| Floorplan and scan targets on the placed top | every check | 77 of 77 | `make top-check` | 1f7dd99 |
| Cells at synthesis | bank 20,000 and top 16,000 planned; top at most 48,000 (1.5 x 32,000) | bank 10,392, top 35,528 | synthesis, sign-off (size) | 1f7dd99 |

## Status

Both levels are built from a clean checkout by `make`: the bank to GDS with its views, then the top on its designed
floorplan with the four banks as hard macros, to a routed database and a GDS merged with the banks'. RTL freeze is declared
at commit `c8e04e0`, the last change to `rtl/`. From there an RTL change needs a reason from a report, a review or a failing
test, and the outline stays as stated in the specification (section Die area): a 2:1 die of 208.44 by 416.88 um
(86,894 um2), from the frozen synthesis.

The bank is signed off: `signoff run signoff/btb_bank.toml` gives SIGNOFF PASS with 28 checks (frozen, antenna, rebuilt,
levels, goals and faults have nothing to judge), with its drop analysis fed only at the landing points of the top's grid.
Its scan chains pass the shift simulation, and its SLVT share and channels pass the physical check.

`make signoff` ran once on the existing build at commit 1f7dd99 and ended with `signoff: failed: signoff-runs
flat-timing`: the bank's run passed and the top's failed, and of the own checks only flat timing failed (func and shift at
SS). The four-state check, both physical checks, the floorplan check, scan shift at both levels, the hand-off views and
every bad-input case passed.

The design is not signed off. The top's detailed route is bounded at eight passes and left 654 violations, and its
sign-off run fails (`runs/btb_top_route.rst`). Every miss stands in `signoff/pending` with its figure. Open:

- `btb_top` timing: setup -81.3 ps at SS on 280 endpoints (the fill tracker's compare into its queue write pointer) and
  792 pins over the slew limit. No repair has run on the routed database yet.
- Flat timing misses at SS: -85.3 ps of setup into one demote payload register of each bank, from the top's
  `demote_offset` register, which the top's sign-off does not see through the bank's Liberty view, so the bank's demote
  input budget does not hold; and -2.1 ps of hold on the `retire_record[17]` input, where the flat reference for the port
  budget differs from the top's own.
- `btb_top` routing, LVS and DRC: the bounded route's leftovers, and spacing between the west fill pins and the M5 strap
  at the die's edge.
- `btb_top` IR drop 4.24% against 2%, at the west register files, which reach the grid through M4 and M5 only.
- Global routing of the top leaves 11 of overflow on edge-pin nets over the banks, where no horizontal layer is open.
- The outline holds 54% in the spine (53.8%) but 49.2% over the whole die; a die at 54% flat would leave too low a spine.
- The top synthesized to 35,528 cells against the 16,000 planned (its limit is 1.5 times 32,000); the fill tracker's
  16 entries hold whole entries where the compare needs only set, tag and context.
- The bank's write queue, at the largest allowed depth of 12, fills in the workload run and drops 193 of about 3,600
  demotions. The bank's worst setup path (queue head pointer into a memory's write data) has 8.4 ps.
- Two of the bank's 30 mutants survive. Both are argued equivalent, not proven by a tool: the way-match priority
  (`btb_bank_lookup.sv:135`) differs only when two ways of a set match one lookup, which the update unit never allows,
  and an inverted clock on one write-queue entry's gate (`btb_clock_gate.sv:10`) loads stable values half a cycle early
  into a slot that nothing reads before the next edge. The control mutants are all caught (20 of 20, with the
  busy-bank run that fills the write queue from every ring place).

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
| `make top-check`, `make bank-physical`, `make top-physical` | Floorplan and scan targets on the placed top; SLVT share, utilization and channels on the final databases |
| `make flat-timing` | Flat timing of both levels in `sta` with each level's extracted parasitics, `func` and `shift` at SS and FF |
| `make scan-shift` | Scan shift simulation through every chain of the bank and of the top |
| `make power-sources` | The bump and landing feed points for sign-off's drop analysis |

`.ci/run` installs what the checks use and calls `make ci`. `.ci/run` in a fresh clone of commit 07c109f with an empty
`HOME` passed (`ci: 1 passed, 0 failed`).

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
