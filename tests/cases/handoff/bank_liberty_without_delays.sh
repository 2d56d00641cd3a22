# Bank's fast model with transition tables alone
# step: check
# expect: FAIL btb_bank_fast.lib: cell btb_bank has no cell_rise or cell_fall tables
sed -i -e 's/cell_rise(/rise_transition(/' -e 's/cell_fall(/fall_transition(/' "$views/btb_bank_fast.lib"
