# Top's layout cut short, as by an interrupted copy
# step: check
# expect: FAIL btb_top.gds: unreadable
head -c 200 "$views/btb_top.gds" > "$views/cut.gds"
mv "$views/cut.gds" "$views/btb_top.gds"
