# Bank's shift constraints without a clock
# step: check
# expect: FAIL btb_bank_shift.sdc: no create_clock
sed -i '/create_clock/d' "$views/btb_bank_shift.sdc"
