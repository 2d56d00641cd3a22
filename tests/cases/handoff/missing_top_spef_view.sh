# Top's fast parasitics not copied
# step: check
# expect: FAIL btb_top_fast.spef: missing
rm "$views/btb_top_fast.spef"
