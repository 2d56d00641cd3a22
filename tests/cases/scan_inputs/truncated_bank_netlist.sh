# Bank netlist cut off in the middle of its instances
# expect: scan inputs: FAIL cannot parse .*/6_final\.v
head -n "$(( $(wc -l < "$SCAN_INPUTS_BANK_NETLIST") / 2 ))" "$SCAN_INPUTS_BANK_NETLIST" > "$case_work/6_final.v" || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
