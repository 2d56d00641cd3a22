# Bank scan input also driving a NAND gate
# expect: scan inputs: FAIL scan_in\[1\] reaches .*/A, the A pin of NAND2x1_ASAP7_75t_R, which is neither a buffer, an inverter nor a scan flop's SI
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/6_final.v" \
  '(NAND2x1_ASAP7_75t_R \S+ \(\.A\()[^()]*\)' '\1scan_in[1])' || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
