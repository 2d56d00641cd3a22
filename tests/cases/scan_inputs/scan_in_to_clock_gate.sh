# Bank scan input also driving a clock gate's enable
# expect: scan inputs: FAIL scan_in\[1\] reaches .*u_icg/ENA, the ENA pin of ICGx1_ASAP7_75t_R
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/6_final.v" \
  '(ICGx1_ASAP7_75t_R \S+\s+\(\.ENA\()[^()]*\)' '\1scan_in_1_chain)' || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
