# Functional constraints without the case analysis on scan_en
# expect: scan inputs: FAIL .*/btb_bank\.func\.sdc does not hold scan_en at 0
grep -v "^set_case_analysis" constraints/btb_bank.func.sdc > "$case_work/btb_bank.func.sdc" || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_CONSTRAINTS=$case_work/btb_bank.func.sdc
