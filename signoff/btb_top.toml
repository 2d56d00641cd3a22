# Dollarbird-BTB top level: sign-off configuration

include = ["signoff/btb_top.limits.toml", "signoff/btb_top.sources.toml"]
design = "design.json"
patience = 4

# the bank's views: the routed bank's by default, the placed bank's in CI
[vars]
bank_views = "build/btb_bank/results/asap7/btb_bank/base"

[files]
synth = "build/btb_top/results/asap7/btb_top/base/1_2_yosys.v"
odb = "build/btb_top/results/asap7/btb_top/base/6_final.odb"
gds = "build/btb_top/results/asap7/btb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "btb_bank"
lef = "$bank_views/btb_bank.lef"
gds = "build/btb_bank/results/asap7/btb_bank/base/6_final.gds"
lib = { slow = "$bank_views/btb_bank_slow.lib", fast = "$bank_views/btb_bank_fast.lib", typical = "$bank_views/btb_bank_typ*.lib" }

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.control_q"]
gated_by = ["u_reset.core_rst_n"]
reason = "control enables into the core clock; the synchronizers reset with the core logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q"]
reason = "counter read request into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_q"]
reason = "counter read acknowledge into the APB clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.counter_hold_q", "u_apb.reset_flag_q"]
reason = "held by the core side while the acknowledge is high; the APB side samples them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.select_q"]
reason = "counter select held by the APB side for the whole request; the core side copies the counter only after the synchronized request"
