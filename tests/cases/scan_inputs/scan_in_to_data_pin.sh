# Bank scan input also driving a flop's D pin
# expect: scan inputs: FAIL scan_in\[0\] reaches .*payload\[98\].*/D, the D pin of the scan flop SDFHx1_ASAP7_75t_L
# expect: scan inputs: FAIL 1 failure$
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_BANK_NETLIST" "$case_work/6_final.v" \
  '(payload\[98\]\$_DFF_P_  \([^;]*?\.D\()[^()]*\)' '\1scan_in_0_chain)' || exit 3
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_BANK_NETLIST=$case_work/6_final.v
