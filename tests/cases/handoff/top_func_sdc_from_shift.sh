# Top's functional constraints copied from the shift mode's
# step: check
# expect: FAIL btb_top_func.sdc: clk period 10000 ps, expected 1111 for func
cp "$views/btb_top_shift.sdc" "$views/btb_top_func.sdc"
