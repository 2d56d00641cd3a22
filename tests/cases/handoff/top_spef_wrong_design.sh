# Top's slow parasitics of another design
# step: check
# expect: FAIL btb_top_slow.spef: .DESIGN is btb_top_flat, expected btb_top
sed -i 's/^\*DESIGN "btb_top"/*DESIGN "btb_top_flat"/' "$views/btb_top_slow.spef"
