# Bank's functional constraints holding scan_en high
# step: check
# expect: FAIL btb_bank_func.sdc: set_case_analysis on scan_en is 1, expected 0 alone for func
sed -i 's/^set_case_analysis 0 \[get_ports scan_en\]/set_case_analysis 1 [get_ports scan_en]/' "$views/btb_bank_func.sdc"
