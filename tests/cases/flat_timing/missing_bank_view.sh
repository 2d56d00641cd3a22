# Bank Liberty views missing, as before the bank's views are written
# expect: missing input: bank view
export FLAT_TIMING_BANK_VIEWS=$case_work/views
