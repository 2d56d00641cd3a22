# Dollarbird-BTB second-level bank: sign-off configuration

include = ["signoff/btb_bank.limits.toml", "signoff/btb_bank.sources.toml"]
design = "designs/btb_bank.json"
patience = 2

[files]
synth = "build/btb_bank/results/asap7/btb_bank/base/1_2_yosys.v"
odb = "build/btb_bank/results/asap7/btb_bank/base/6_final.odb"
gds = "build/btb_bank/results/asap7/btb_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# port budgets of the partition, one set for all four placements
[[timing.port]]
name = ["lookup_*", "demote_*", "invalidate_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["result_*", "event_*"]
modes = ["func"]
output_ns = [0.0, 0.611]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"
