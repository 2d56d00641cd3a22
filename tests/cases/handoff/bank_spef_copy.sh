# Bank's fast parasitics copied from the slow ones
# step: check
# expect: FAIL btb_bank_fast.spef: identical to btb_bank_slow.spef
cp "$views/btb_bank_slow.spef" "$views/btb_bank_fast.spef"
