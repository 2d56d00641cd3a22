# Top's abstract written without its power pin
# step: check
# expect: FAIL btb_top.lef: no supply pin VDD
sed -i '/^  PIN VDD$/,/^  END VDD$/d' "$views/btb_top.lef"
