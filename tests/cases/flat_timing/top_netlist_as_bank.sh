# Top netlist given for the bank, so btb_bank has no definition
# expect: unlinked
export FLAT_TIMING_BANK_NETLIST=${FLAT_TIMING_TOP_NETLIST:-${FLAT_TIMING_TOP:-build/signoff/btb_top}/layout/final.v}
