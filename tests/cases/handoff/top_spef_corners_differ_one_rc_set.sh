# Top's fast parasitics differ from the slow ones, though the kit has one RC set
# step: check-one-rc-set
# expect: FAIL btb_top_fast.spef: differs from btb_top_slow.spef, though the kit has one RC set
