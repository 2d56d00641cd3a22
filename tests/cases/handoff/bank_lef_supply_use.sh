# Bank's abstract with VSS written as a signal
# step: check
# expect: FAIL btb_bank.lef: VSS is USE SIGNAL, not GROUND
sed -i 's/USE GROUND ;/USE SIGNAL ;/' "$views/btb_bank.lef"
