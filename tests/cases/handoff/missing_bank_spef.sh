# Bank parasitics missing, as before the bank's sign-off has run
# step: inputs
# expect: missing .*/missing_bank_spef/parasitics/FF.spef, run make signoff (or make bank-signoff) first
export HANDOFF_BANK_PARASITICS=$case_work/parasitics
