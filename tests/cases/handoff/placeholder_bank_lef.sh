# Bank's abstract left as a stand-in
# step: check
# expect: FAIL btb_bank.lef: placeholder
echo "stand-in for btb_bank.lef" > "$views/btb_bank.lef"
