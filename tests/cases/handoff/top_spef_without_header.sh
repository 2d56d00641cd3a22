# Top's fast parasitics without the SPEF header line
# step: check
# expect: FAIL btb_top_fast.spef: does not begin with .SPEF
sed -i '1d' "$views/btb_top_fast.spef"
