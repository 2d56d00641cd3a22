# Bank's slow model with a pin of another name than the abstract's
# step: check
# expect: FAIL btb_bank_slow.lib: pins differ from btb_bank.lef, extra result_valid, missing result_hit
sed -i 's/pin("result_hit")/pin("result_valid")/' "$views/btb_bank_slow.lib"
