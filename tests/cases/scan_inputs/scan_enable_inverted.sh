# First scan flop of bank chain 1 with its SE driven by an inverted scan_en
# expect: scan inputs: FAIL .*demote_arrival_payload\[5\].* is at 1 with scan_en at 0
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/6_final.v" \
  '\n wire ' '\n wire scan_case_inverted;\n wire ' \
  '\nendmodule' '\n INVx1_ASAP7_75t_R scan_case_inverter (.A(scan_en), .Y(scan_case_inverted));\nendmodule' \
  '(\.SE\()[^()]*(\),\s*\.SI\(scan_in_1_chain\))' '\1scan_case_inverted\2' || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
