# Bank scan input also driving a functional output through its port buffer
# expect: scan inputs: FAIL scan_in\[0\] reaches the port result_hit
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/6_final.v" \
  '(\.A\()[^()]*(\),\s*\.Y\(result_hit\))' '\1scan_in_0_chain\2' || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
