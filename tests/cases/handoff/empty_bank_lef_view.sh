# Bank's abstract cut to nothing, as by a full disk
# step: check
# expect: FAIL btb_bank.lef: empty
: > "$views/btb_bank.lef"
