# First scan flop of bank chain 0 with its SE unconnected
# expect: scan inputs: FAIL .*payload\[97\].* is at X with scan_en at 0
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/6_final.v" \
  '\.SE\([^()]*\)(,\s*\.SI\(scan_in_0_chain\))' '.SE()\1' || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
