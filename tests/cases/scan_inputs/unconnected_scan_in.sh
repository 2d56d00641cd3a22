# Bank scan input that drives nothing, its first buffer moved to the other scan input
# expect: scan inputs: scan_in\[0\]: 2 scan flops
# expect: scan inputs: FAIL scan_in\[1\] reaches no scan flop
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/6_final.v" \
  '\(\.A\(scan_in\[1\]\)' '(.A(scan_in[0])' || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
