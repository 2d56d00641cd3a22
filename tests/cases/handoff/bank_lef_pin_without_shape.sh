# Bank's abstract with a pin that has no shape
# step: check
# expect: FAIL btb_bank.lef: pins without shapes: clk
sed -i '/^  PIN clk$/,/^  END clk$/{/LAYER\|RECT/d}' "$views/btb_bank.lef"
