# Dollarbird-BTB level-2 bank partition (btb_bank): limits of the specification

kind = "block"
kit = "asap7"

# planned size of one bank is 20,000 cells; this is twice that
cells = 40000

# the bank's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# signals and supply on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 1.0

# core clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

# every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
