# Bank's layout missing, as before the bank's last stage has run
# step: inputs
# expect: missing .*/missing_bank_gds/results/6_final.gds, run the bank's flow first (make bank-views)
export HANDOFF_BANK_RESULTS=$case_work/results
