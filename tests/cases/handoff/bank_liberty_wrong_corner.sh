# Bank's slow model written at the typical voltage
# step: check
# expect: FAIL btb_bank_slow.lib: nom_voltage is 0.70, expected 0.63 for slow
sed -i 's/nom_voltage *: 0.63;/nom_voltage : 0.70;/' "$views/btb_bank_slow.lib"
