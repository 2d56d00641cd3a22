# Bank netlist missing, as before the bank's sign-off has run
# expect: missing input: bank netlist
export FLAT_TIMING_BANK_NETLIST=$case_work/final.v
