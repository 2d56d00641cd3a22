# Bank parasitics given for the top, whose net and instance names they do not match
# expect: for top gave
export FLAT_TIMING_TOP_SPEF=$FLAT_TIMING_BANK_SPEF
