# Top netlist missing, as before the top's flow has finished
# expect: scan inputs: FAIL missing input: netlist .*/missing/6_final\.v
export SCAN_INPUTS_TOP_NETLIST=$case_work/missing/6_final.v
