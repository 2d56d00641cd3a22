# Top's slow model cut short, as by an interrupted write
# step: check
# expect: FAIL btb_top_slow.lib: does not parse at line .*: unexpected end of file
head -n -3 "$views/btb_top_slow.lib" > "$views/cut.lib"
mv "$views/cut.lib" "$views/btb_top_slow.lib"
