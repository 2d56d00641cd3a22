# Top's slow model with the cell named for a flat run
# step: check
# expect: FAIL btb_top_slow.lib: expected exactly one cell btb_top, found 1: btb_top_flat
sed -i 's/cell ("btb_top")/cell ("btb_top_flat")/' "$views/btb_top_slow.lib"
