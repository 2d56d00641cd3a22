# Top's fast model with the fast header and the slow model's delays
# step: check
# expect: FAIL btb_top_fast.lib: delay values are the same as btb_top_slow.lib's
sed -e 's/^library (btb_top_slow)/library (btb_top_fast)/' -e 's/nom_voltage *: 0.63;/nom_voltage : 0.77;/' \
    -e 's/nom_temperature *: 100.0;/nom_temperature : 0.0;/' "$views/btb_top_slow.lib" > "$views/btb_top_fast.lib"
