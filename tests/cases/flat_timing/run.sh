#!/usr/bin/env bash
# Flat timing bad-input cases
# Each case spoils one input of a functional run at SS, which must then fail with the case's expected message.
set -u
cd "$(dirname "$0")/../../.."
work=${FLAT_TIMING_WORK:-build/flat_timing}/cases
export FLAT_TIMING_BANK_SPEF=${FLAT_TIMING_BANK_SPEF:-${FLAT_TIMING_BANK_PARASITICS:-${FLAT_TIMING_BANK:-build/signoff/btb_bank}/parasitics}/SS.spef}
status=0
for case in tests/cases/flat_timing/*.sh; do
  name=$(basename "$case" .sh)
  [ "$name" = run ] && continue
  expected=$(sed -n 's/^# expect: //p' "$case")
  case_work=$work/$name
  rm -rf "$case_work"
  mkdir -p "$case_work"
  echo "case: $name"
  if (
    export FLAT_TIMING_WORK=$case_work FLAT_TIMING_REPORTS=$case_work/reports
    source "$case" || exit 3
    scripts/flat_timing.sh func SS
  ) > "$case_work/run.log" 2>&1; then
    echo "case: FAIL $name passed the run ($case_work/run.log)"
    status=1
  elif grep -q "FAIL.*$expected" "$case_work/run.log"; then
    echo "case: pass $name"
    grep "FAIL\|MISS" "$case_work/run.log" | sed 's/^/case:   /'
  else
    echo "case: FAIL $name failed without '$expected' ($case_work/run.log)"
    status=1
  fi
done
exit $status
