# Dollarbird-BTB

Dollarbird-BTB is the allocation and replacement engine of a two-level branch target buffer for a server core, in ASAP7 at
900 MHz. Fetch looks up one 64-byte block every cycle in both levels. Retire reports taken branches that missed, a coalescing
buffer and a fill tracker turn them into first-level entries, first-level victims move down to four second-level banks, and
second-level hits move back up. The top level `btb_top` holds the first level (ten 64x64 register files), the allocation
path, the APB registers and a 576-bit fill-bus register stage. The hardened partition `btb_bank` holds one second-level bank
of 256 sets by 4 ways (six SRAM macros) and its write queue, and is placed four times.

![btb_top after global placement](runs/btb_top_place.png)

## Targets and results

Figures from the runs named, at the commit given. Timing before the clock tree is with ideal clocks and placement
parasitics; every figure that rests on the register files or on the bank's memories is an estimate, because their
Liberty views are typical-only (derated 10%).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained new allocations, lookup every cycle | at least 500 per 1000 cycles | 849 | bench `+test=workload` | 130ae2a |
| First-level lookup to result, uncontended | at most 5 cycles | 4 | bench `+test=latency` | 130ae2a |
| Farthest bank lookup to result, uncontended | at most 7 cycles | 7 | bench `+test=latency` | 130ae2a |
| Mutants caught (all / control logic) | 85% / 70% | 90% / 70% | `make ci` (signoff mutants) | d54f78d |
| Line and branch coverage | 90% / 90% | 100% / 100% | `make ci` (signoff coverage) | d54f78d |
| `btb_bank` setup at SS, routed, extracted | 0 ps | +20.9 ps | `signoff run signoff/btb_bank.toml` | d54f78d |
| `btb_bank` hold at FF, routed, extracted | 0 ps | +4.4 ps | `signoff run signoff/btb_bank.toml` | d54f78d |
| `btb_bank` static IR drop per rail | 1% (of 3%) | 0.46% VDD, 0.26% VSS (fed over its M6 pins) | `signoff run signoff/btb_bank.toml` | d54f78d |
| `btb_bank` DRC and LVS | clean | 0 violations, LVS pass | `signoff run signoff/btb_bank.toml` | d54f78d |
| `btb_top` setup at SS, placed | within 56 ps of met | +50.0 ps | runs/btb_top_place.rst | ac7544b |
| `btb_top` global-route overflow, placed | 0 | 1,336 | runs/btb_top_place.rst | ac7544b |
| Starting utilization, 2:1 die | 54% | 49.2% flat, 53.8% of the spine; 208.44 by 416.88 um | runs/btb_top_place.rst | ac7544b |
| Channel between banks | at most 12 um | 11.88 um | runs/btb_top_place.rst | ac7544b |
| SLVT share | at most 35% of cells | bank 11.6% (placed, depth 8), top 6.2% (placed) | runs/btb_bank_place.rst, runs/btb_top_place.rst | 20f8f62, ac7544b |
| Cells (planned) | bank 20,000, top 16,000 | bank 10,392, top 35,563 (synthesis) | doc/spec.rst, Sizes and margins | ac7544b |
| `btb_top` static IR drop, flat timing, DRC, LVS | 2% top; met at SS and FF | not run yet | | |

## Status

The trial netlist is complete: the specification and review table, both Murphi models, the reference model, the whole
RTL at full size (34 macros, four banks), the testbench with mutants and coverage in CI, the four-state reset check,
constraints for both levels and modes, and both levels placed on their designed floorplans within the timing target. The
bank has also been routed to GDS with its views. Its whole sign-off run passes 27 checks (six have nothing to judge),
and that run's figures are recorded in `runs/signoff.csv`; the only failure left in it was the stale pending row for
`record`, now removed, so the bank is expected to give SIGNOFF PASS on its next run, which has not been made yet. That run first failed gate-level simulation: from a random start, an acknowledge flop of the APB handshake could
power up high and clear the report of the power-up reset. `btb_apb` was corrected, and the bank's gatesim now passes.

The design is not signed off. Open:

- `btb_top` has not been taken past placement: clock tree, routing, GDS, its sign-off run, flat timing across both levels,
  and the scan shift simulation are still to come. Its placed global route leaves 1,336 overflow, half of it where the
  port windows of banks 0 and 1 face the inner register files.
- The bank's IR analysis feeds whole M6 pins; the specification asks for feed points where the top's vias land, and the
  top's analysis must load each bank with its own power. Neither is set up yet.
- The write queue, at the largest allowed depth of 12, fills in the workload run and drops 193 of about 3,600 demotions.
- The first synthesis came out far from the plan's sizes (bank 10,392 cells against 20,000, top 35,563 against 16,000).
  The plan is corrected in the specification; nothing is padded.
- The flow SDC of the top times `scan_en` on `pclk` once scan is released, which shows the flow's repair false misses
  of about 3.4 ns. Sign-off's modes are not affected.
- RTL freeze has not been declared.

No sign-off item is pending for the bank. The top has had no whole sign-off run yet, so its misses are not listed.

## Building

The project needs the tools of this machine: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, and `rumur` (Debian package) for
the protocol models. The build folder is `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks, the bank through placement, floorplan check, early sign-off of both levels |
| `make bench` | The testbench on the RTL, through `signoff run --only design,bench` |
| `make fourstate` | Four-state reset check in Icarus |
| `make model` | Murphi models of entry movement and of the allocation and queue pipelines (outside CI) |
| `make bank-place`, `make top-place` | Each level through placement |
| `make bank-final`, `make bank-views` | The bank to GDS and its LEF, Liberty and GDS for the top |
| `make signoff` | Sign-off of both levels |

`.ci/run` installs what the checks use and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, macros, clock gates and synchronizers behind wrappers |
| `macros/` | Behavioural model of the `fakeregfile_64x64` register file |
| `model/` | Reference model for the testbench and the Murphi models |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/` | Four-state check and the floorplan check's bad inputs |
| `constraints/` | SDC for each level in `func` and `shift` |
| `flow/` | ORFS configuration and hook scripts of each level |
| `scripts/` | Floorplan check, timing reports, pictures |
| `signoff/` | Sign-off configurations, the specification's limits, pending items |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Run table, run records and pictures |
