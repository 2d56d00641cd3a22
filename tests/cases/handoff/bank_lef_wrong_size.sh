# Bank's abstract at the first plan's size
# step: check
# expect: FAIL btb_bank.lef: SIZE 96.0 BY 175.0, the outline is 72.036 BY 181.44
sed -i 's/^  SIZE .*/  SIZE 96 BY 175 ;/' "$views/btb_bank.lef"
