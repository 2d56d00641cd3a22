# Top's netlist without its fourth bank
# step: check
# expect: FAIL btb_top.v: 3 instances of btb_bank, expected 4
sed -i '/btb_bank u_bank3/,/;/d' "$views/btb_top.v"
