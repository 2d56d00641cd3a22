# First scan flop of bank chain 0 with its SE tied high
# expect: scan inputs: FAIL .*payload\[97\].* is at 1 with scan_en at 0
# expect: SE at 0 with scan_en at 0: 1 of 2 scan flops
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/6_final.v" \
  '\n wire ' '\n wire scan_case_high;\n wire ' \
  '\nendmodule' '\n TIEHIx1_ASAP7_75t_R scan_case_tie (.H(scan_case_high));\nendmodule' \
  '(\.SE\()[^()]*(\),\s*\.SI\(scan_in_0_chain\))' '\1scan_case_high\2' || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
