# Bank's slow parasitics with the header alone
# step: check
# expect: FAIL btb_bank_slow.spef: no .D_NET
sed -i '/^\*D_NET/,$d' "$views/btb_bank_slow.spef"
