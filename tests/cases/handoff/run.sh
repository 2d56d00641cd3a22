#!/usr/bin/env bash
# Hand-off bad-input cases
# Each case spoils one input of make handoff or one view of a complete folder, which must then fail with the
# case's expected message. A complete folder of synthetic views must pass the check first.
set -u
cd "$(dirname "$0")/../../.."
work=${HANDOFF_WORK:-build/handoff_work}/cases
python=${HANDOFF_PYTHON:-${PYTHON_EXE:-python3}}
status=0
passed=0
failed=0

# Fill a folder with every view
fill_views() {
  $python tests/cases/handoff/make_views.py "$1" > /dev/null || { echo "case: FAIL no views in $1"; exit 1; }
}

# Pass a complete folder
rm -rf "$work"
fill_views "$work/complete"
echo "case: complete"
if $python scripts/check_handoff.py "$work/complete" > "$work/complete.log" 2>&1; then
  echo "case: pass complete"
  passed=$((passed + 1))
else
  echo "case: FAIL complete failed the check ($work/complete.log)"
  sed 's/^/case:   /' "$work/complete.log" | grep FAIL
  failed=$((failed + 1))
  status=1
fi

# Pass a complete folder whose corners share one extraction, as the kit's one RC set gives
fill_views "$work/one_rc_set"
cp "$work/one_rc_set/btb_top_slow.spef" "$work/one_rc_set/btb_top_fast.spef"
cp "$work/one_rc_set/btb_bank_slow.spef" "$work/one_rc_set/btb_bank_fast.spef"
echo "case: one_rc_set"
if $python scripts/check_handoff.py --one-rc-set "$work/one_rc_set" > "$work/one_rc_set.log" 2>&1; then
  echo "case: pass one_rc_set"
  passed=$((passed + 1))
else
  echo "case: FAIL one_rc_set failed the check ($work/one_rc_set.log)"
  sed 's/^/case:   /' "$work/one_rc_set.log" | grep FAIL
  failed=$((failed + 1))
  status=1
fi

for case in tests/cases/handoff/*.sh; do
  name=$(basename "$case" .sh)
  [ "$name" = run ] && continue
  expected=$(sed -n 's/^# expect: //p' "$case")
  step=$(sed -n 's/^# step: //p' "$case")
  case_work=$work/$name
  views=$case_work/views
  fill_views "$views"
  echo "case: $name"
  if (
    source "$case" || exit 3
    case "$step" in
      inputs) make --no-print-directory -k handoff-inputs ;;
      check) $python scripts/check_handoff.py "$views" ;;
      check-one-rc-set) $python scripts/check_handoff.py --one-rc-set "$views" ;;
      *) echo "case: no step '$step'"; exit 3 ;;
    esac
  ) > "$case_work/run.log" 2>&1; then
    echo "case: FAIL $name passed ($case_work/run.log)"
    failed=$((failed + 1))
    status=1
  elif [ -n "$expected" ] && grep -q -- "$expected" "$case_work/run.log"; then
    echo "case: pass $name"
    grep -- "$expected" "$case_work/run.log" | sed 's/^/case:   /'
    passed=$((passed + 1))
  else
    echo "case: FAIL $name failed without '$expected' ($case_work/run.log)"
    failed=$((failed + 1))
    status=1
  fi
done
echo "case: $passed passed, $failed failed"
exit $status
