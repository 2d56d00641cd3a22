# Dollarbird-BTB top level (btb_top): limits of the specification

kind = "block"
kit = "asap7"

# planned size of the top's own logic is 16,000 cells; this is twice that
cells = 32000

# static drop per rail: 3% in all, 2% of it at the top and 1% in each bank
[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, supply straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# level-1 macro power for the drop analysis
[power]
macro_mw.fakeregfile_64x64 = 1.0

# clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# fetch interface, north edge
[[timing.port]]
name = ["fetch_lookup*"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["fetch_result*"]
modes = ["func"]
output_ns = [0.0, 0.444]

# retire interface, south edge; retire_ready is held to the records' budget
[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]

# instruction-fill bus, in on the west edge and out on the east edge
[[timing.port]]
name = ["fill_in_*"]
modes = ["func"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = ["fill_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# APB port and its reset, 40% of the APB period
[[timing.port]]
name = ["apb_*", "presetn"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# core reset, synchronous to clk
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.444]

# scan data ports, where functional mode gives them a delay
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained allocation rate with a lookup every cycle, from the workload run
[[goal]]
figure = "bench_allocations_per_kcycle"
min = 500

# lookup-to-result latency without contention, worst over the runs
[[goal]]
figure = "bench_max_level1_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_level2_latency_cycles"
max = 7

# outline, fixed at RTL freeze: a 2:1 die at 54% starting utilization over every cell of both
# levels and all 34 macros (42,709 um2 at the frozen synthesis), in whole sites and rows
[[goal]]
figure = "die_width_um"
min = 198.985
max = 198.995

[[goal]]
figure = "die_height_um"
min = 397.975
max = 397.985

[[goal]]
figure = "die_area_um2"
max = 79194.1
