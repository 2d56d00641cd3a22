# Dollarbird-BTB top level: sign-off configuration

include = ["signoff/btb_top.limits.toml", "signoff/btb_top.sources.toml"]
design = "design.json"
patience = 4

# the bank's views: the routed bank's by default, the placed bank's in CI
[vars]
bank_views = "build/btb_bank/results/asap7/btb_bank/base"
# the finished top: the post-route ECO's variant in make signoff
top_results = "build/btb_top/results/asap7/btb_top/base"

[files]
synth = "build/btb_top/results/asap7/btb_top/base/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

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

# inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register, CONTROL, takes write data bits 3:0; the rest are ignored (interface, APB registers)"

[[allow]]
what = "unread_input"
names = ["retire_record[0]", "retire_record[1]", "retire_record[101]", "retire_record[102]", "retire_record[103]", "retire_record[104]", "retire_record[105]", "retire_record[106]", "retire_record[107]", "retire_record[108]", "retire_record[109]", "retire_record[110]", "retire_record[111]", "retire_record[112]", "retire_record[113]", "retire_record[213]", "retire_record[214]", "retire_record[215]", "retire_record[216]", "retire_record[217]", "retire_record[218]", "retire_record[219]", "retire_record[220]", "retire_record[221]", "retire_record[222]", "retire_record[223]"]
reason = "address bits 1:0 and the reserved bits 111:101 of each 112-bit retire record are ignored (interface, Retire)"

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
from = ["u_apb.read_open_q"]
reason = "open counter read into the core clock; through a core reset the acknowledge holds only while a read is open"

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
from = ["u_apb.counter_select"]
reason = "counter select held by the APB side for the whole request; the core side copies the counter only after the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan inputs in functional mode: scan_en is held low, so no scan input reaches a register (make scan-inputs), and their setup is left untimed"
