# Bank view without its input checks, as from a model written while the bank's clock was undefined
# expect: missing report section: no setup path through the lookup pins of u_bank0 in the view
mkdir -p "$case_work/views"
awk '
  /^ *timing\(\) \{/ { group = $0; depth = 1; inside = 1; next }
  inside {
    group = group "\n" $0
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
      inside = 0
      if (group !~ /timing_type : (setup|hold)_rising;/) print group
    }
    next
  }
  { print }
' "${FLAT_TIMING_BANK_VIEWS:-build/btb_bank/results/asap7/btb_bank/base}/btb_bank_slow.lib" > "$case_work/views/btb_bank_slow.lib"
export FLAT_TIMING_BANK_VIEWS=$case_work/views
