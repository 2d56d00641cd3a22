# Bank's netlist with a narrower result bus than its abstract
# step: check
# expect: FAIL btb_bank.v: pins differ from btb_bank.lef, missing result_target.7.
sed -i 's/output \[7:0\] result_target;/output [6:0] result_target;/' "$views/btb_bank.v"
