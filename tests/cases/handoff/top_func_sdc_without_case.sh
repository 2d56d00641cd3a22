# Top's functional constraints without the scan_en case
# step: check
# expect: FAIL btb_top_func.sdc: set_case_analysis on scan_en is missing, expected 0 alone for func
sed -i '/^set_case_analysis .*scan_en/d' "$views/btb_top_func.sdc"
