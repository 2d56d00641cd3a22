#!/usr/bin/env bash
# Hand-off bad-input cases
# Each case spoils one input of make handoff or one view of a complete folder, which must then fail with the
# case's expected message. A complete folder of stand-in views must pass the check first.
set -u
cd "$(dirname "$0")/../../.."
work=${HANDOFF_WORK:-build/handoff_work}/cases
status=0

# Fill a folder with every view
fill_views() {
  mkdir -p "$1"
  for view in btb_top.gds btb_top.lef btb_bank.lef btb_top_slow.lib btb_top_fast.lib btb_bank_slow.lib \
              btb_bank_fast.lib btb_top.v btb_bank.v btb_top_slow.spef btb_top_fast.spef btb_bank_slow.spef \
              btb_bank_fast.spef btb_top_func.sdc btb_top_shift.sdc; do
    echo "stand-in for $view" > "$1/$view"
  done
}

# Pass a complete folder
rm -rf "$work"
fill_views "$work/complete"
echo "case: complete"
if scripts/check_handoff.sh "$work/complete" > "$work/complete.log" 2>&1; then
  echo "case: pass complete"
else
  echo "case: FAIL complete failed the check ($work/complete.log)"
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
      check) scripts/check_handoff.sh "$views" ;;
      *) echo "case: no step '$step'"; exit 3 ;;
    esac
  ) > "$case_work/run.log" 2>&1; then
    echo "case: FAIL $name passed ($case_work/run.log)"
    status=1
  elif grep -q -- "$expected" "$case_work/run.log"; then
    echo "case: pass $name"
    grep -- "$expected" "$case_work/run.log" | sed 's/^/case:   /'
  else
    echo "case: FAIL $name failed without '$expected' ($case_work/run.log)"
    status=1
  fi
done
exit $status
