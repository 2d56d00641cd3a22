# Whole design with every bank's scan_in[1] also driving a NAND gate inside the bank
# expect: scan inputs: FAIL scan_in\[1\] reaches u_bank0/.*/A, the A pin of NAND2x1_ASAP7_75t_R
# expect: scan inputs: FAIL scan_in\[7\] reaches u_bank3/.*/A, the A pin of NAND2x1_ASAP7_75t_R
# expect: scan inputs: FAIL 4 failures
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/bank.v" \
  '(NAND2x1_ASAP7_75t_R \S+ \(\.A\()[^()]*\)' '\1scan_in[1])' || exit 3
export SCAN_INPUTS_DESIGN=btb_top SCAN_INPUTS_BANK_NETLIST=$case_work/bank.v
