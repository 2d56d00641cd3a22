# Bank's abstract cut to nothing, as by a full disk
# step: check
# expect: FAIL btb_bank.lef is empty
: > "$views/btb_bank.lef"
