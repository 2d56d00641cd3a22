# Whole design with the top's scan_in[8] also driving the D pin of a top flop
# expect: scan inputs: FAIL scan_in\[8\] reaches .*/D, the D pin of the scan flop SDFH
tests/cases/scan_inputs/edit_netlist.py "$SCAN_INPUTS_TOP_NETLIST" "$case_work/top.v" \
  '(SDFHx\w+ \S+\s+\([^;]*?\.D\()[^()]*\)' '\1scan_in_8_chain)' || exit 3
export SCAN_INPUTS_DESIGN=btb_top SCAN_INPUTS_TOP_NETLIST=$case_work/top.v
