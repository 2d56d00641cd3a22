# Bank's netlist with the module under another name
# step: check
# expect: FAIL btb_bank.v: no module btb_bank (modules: btb_bank_flat)
sed -i 's/^module btb_bank /module btb_bank_flat /' "$views/btb_bank.v"
