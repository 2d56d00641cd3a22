#!/usr/bin/env bash
# Scan input cases
# The real netlists must pass, the bank alone and the whole design, and each case, which spoils one
# input, must then fail with every line that it expects.
set -u
cd "$(dirname "$0")/../../.."
work=${SCAN_INPUTS_WORK:-build/scan_inputs}/cases
export SCAN_INPUTS_BANK_NETLIST=${SCAN_INPUTS_BANK_NETLIST:-build/btb_bank/results/asap7/btb_bank/base/6_final.v}
export SCAN_INPUTS_TOP_NETLIST=${SCAN_INPUTS_TOP_NETLIST:-build/btb_top/results/asap7/btb_top/base/6_final.v}
passed=0
failed=0
mkdir -p "$work"

# Resolve the Liberty files once
if ! SCAN_INPUTS_LIBERTY=$(SCAN_INPUTS_WORK=$work scripts/scan_inputs.sh --liberty); then
  echo "case: FAIL the Liberty files could not be resolved"
  echo "cases: 0 passed, 1 failed"
  exit 1
fi
export SCAN_INPUTS_LIBERTY

# Run the unspoiled netlists
for design in btb_bank btb_top; do
  echo "case: good $design"
  if SCAN_INPUTS_WORK=$work/good SCAN_INPUTS_DESIGN=$design scripts/scan_inputs.sh > "$work/good_$design.log" 2>&1; then
    echo "case:   $(tail -n 1 "$work/good_$design.log")"
    echo "case: pass good $design"
    passed=$((passed + 1))
  else
    grep "FAIL" "$work/good_$design.log" | head -n 5 | sed 's/^/case:   /'
    echo "case: FAIL good $design did not pass ($work/good_$design.log)"
    failed=$((failed + 1))
  fi
done

# Run each spoiled case
for case in tests/cases/scan_inputs/*.sh; do
  name=$(basename "$case" .sh)
  [ "$name" = run ] && continue
  case_work=$work/$name
  rm -rf "$case_work"
  mkdir -p "$case_work"
  echo "case: $name"
  log=$case_work/run.log
  (
    export SCAN_INPUTS_WORK=$case_work
    source "$case" || exit 3
    scripts/scan_inputs.sh
  ) > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "case: FAIL $name passed the proof ($log)"
    failed=$((failed + 1))
    continue
  fi
  if [ $status -eq 3 ]; then
    grep "^edit:" "$log" | tail -n 1 | sed 's/^/case:   /'
    echo "case: FAIL $name could not build its inputs ($log)"
    failed=$((failed + 1))
    continue
  fi
  missing=0
  while read -r expected; do
    if line=$(grep -m 1 -E -- "$expected" "$log"); then
      echo "case:   $line"
    else
      echo "case:   no line matches '$expected'"
      missing=1
    fi
  done < <(sed -n 's/^# expect: //p' "$case")
  if [ $missing -eq 0 ]; then
    echo "case: pass $name failed as expected"
    passed=$((passed + 1))
  else
    echo "case: FAIL $name failed without the expected lines ($log)"
    failed=$((failed + 1))
  fi
done
echo "cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
