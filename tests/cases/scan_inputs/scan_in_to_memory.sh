# Bank scan input also driving a memory's write enable
# expect: scan inputs: FAIL scan_in\[0\] reaches .*u_macro/we_in, the we_in pin of fakeram_256x128
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/6_final.v" \
  '(fakeram_256x128 \S+\s+\(\.we_in\()[^()]*\)' '\1scan_in_0_chain)' || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
