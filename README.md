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
project's own scripts. The picture above is the routed top after its ECO (commit be8b9b0).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained new allocations, lookup every cycle | at least 500 per 1000 cycles | 838 | `.ci/run` in a fresh clone, empty `HOME` (bench `+test=workload`) | b59fa88 |
| First-level lookup to result, uncontended | at most 5 cycles | 4 | same run, bench `+test=latency` | b59fa88 |
| Farthest bank lookup to result, uncontended | at most 7 cycles | 7 | same run, bench `+test=latency` | b59fa88 |
| Mutants caught (all / control logic) | 85% / 70% | top 100% / 90% (same run); bank 93% / 100%, both survivors proved equivalent (`make mutant-proofs`) | same run; `signoff run signoff/btb_bank.toml --only design,bench,mutants` | b59fa88, de6196a |
| Line and branch coverage over all runs | 90% / 90% | 100% / 100% | same run (coverage) | b59fa88 |
| Outline, 2:1 at 54% starting utilization | 198.99 by 397.98 um, at most 79,194.1 um2 | 198.99 by 397.98 um, 79,194 um2 | top sign-off (`die_area_um2`) | a2c19fa |
| `btb_bank` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/btb_bank.toml --record` from an empty build folder | 06461c7 |
| `btb_bank` setup at SS, hold at FF | met | +71.5 ps, +4.4 ps | same run | 06461c7 |
| `btb_bank` static IR drop, DRC, LVS | 1% (of 3%), clean | 0.54%, 0, pass | same run | 06461c7 |
| `btb_top` global routing | no overflow without `-allow_congestion` | 0 after 3 rounds | `make top-grt` (flow log) | a2c19fa |
| `btb_top` detailed routing | 0 violations, no pass bound | 0 after 20 passes (1 h 34 min, 8 threads) | `make top-route` | a2c19fa |
| `btb_top` setup at SS, hold at FF (sign-off) | met | +27.0 ps, +7.8 ps (the ECO variant; -3.0 ps hold before the ECO) | `signoff run signoff/btb_top.toml --record -D top_results=build/btb_top/results/asap7/btb_top/eco` | 3ff43c5 |
| `btb_top` DRC, LVS, routing | clean | DRC 0 (160 sampled windows), LVS pass, routing clean | same run | 3ff43c5 |
| `btb_top` static IR drop, clock slew | 2% (of 3%), under 60 ps at TT | 1.86% (13.0 mV), 40.8 ps | same run | 3ff43c5 |
| `btb_top` floorplan, physical and scan checks | every check | floorplan 101 of 101, physical PASS (column 54.91 um, SLVT 6.4%), scan shift PASS (both levels), scan inputs PASS | `make top-check top-physical scan-shift scan-inputs` | a2c19fa, b59fa88 |
| Flat timing, both levels, `func` and `shift` at SS and FF | met, with the clock limits | setup met (+274.9 ps at FF); hold -2.9 ps at FF and -0.2 ps at SS on `fill_in` and `rst_n` port paths at the flat reference; clock limits missed (see Status) | `make flat-timing` on the signed-off top | 3ff43c5 |
| `btb_top` sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | same run | 3ff43c5 |
| Cells at synthesis | bank 20,000 and top 16,000 planned; top at most 48,000 | bank 10,392, top 35,718 | synthesis | a8e8e8d |

## Status

Both levels are built from a clean checkout by `make`. The bank signs off. The top, on the specification's outline
with soft placement blockages at the spine's mouths (`runs/btb_closure_mouths.rst`), routes globally with no overflow
and in detail to zero violations. Its post-route ECO (`make top-eco`) joins the ground rail on the die's south edge and
swaps 108 cells to slower threshold voltages for hold, with no new wire. The ECO variant signs off: `signoff run
signoff/btb_top.toml --record` gives SIGNOFF PASS with 29 checks (commit 3ff43c5). Both levels are therefore signed off
in separate runs of this session; one `make signoff` run from a clean checkout has not been made.

Open:

- One `make signoff` run from a clean checkout, which also builds the hand-off views, and the integration notes' figures
  of the signed-off top.
- `make handoff` writes all 18 views from the signed-off databases, and its content check fails on three: the top's GDS
  reaches 23 nm past the outline at the south and north edges (the grid's M5 straps run past the die), and the SS and
  FF SPEF of each level are identical, which the check forbids although the kit has one RC set. Neither is fixed.
- Flat timing misses hold by 2.9 ps at FF on 11 input port paths (`fill_in`, `rst_n`), where the flat reference register
  lies 17 ps earlier than the top's own. The ECO's 10 ps margin was judged at the top's reference.
- Flat timing's clock limits (`scripts/flat_timing.limits`) are missed: insertion 731.4 ps at SS against 700, the
  spread of the top's register arrivals 108.4 ps at SS against 75, and the spread over both levels 153 to 155 ps at SS
  and 87 ps at FF against 75. Sign-off's own clocks check passes. Closing them needs a new clock tree.
- Two of the top's 20 control mutants survive: the coalescing age count (96) is equivalent by argument, and the counter
  copy (104) is allowed by the interface's snapshot rule.
- The bench asserts the bank's one-match invariant on its model of the bank, not on the RTL, because the bench reads no
  signal inside the design.
- The top synthesized to 35,718 cells against the 16,000 planned.
- The bank's write queue, at the largest allowed depth of 12, drops 133 of the workload's 3,558 demotions (3.7%).
- Release 1.0 has not been made.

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
