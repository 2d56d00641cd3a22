# Bank's fast model copied from the slow one
# step: check
# expect: FAIL btb_bank_fast.lib: library btb_bank_slow, expected btb_bank_fast
cp "$views/btb_bank_slow.lib" "$views/btb_bank_fast.lib"
