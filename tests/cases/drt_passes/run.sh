#!/usr/bin/env bash
# Bad inputs for scripts/drt_passes.py
# route.log here is a short log written for this test. The intact log must give the table; each case spoils
# a copy in one way, and the script must stop with the case's message.
set -u
cd "$(dirname "$0")/../../.."
log=tests/cases/drt_passes/route.log
work=${DRT_PASSES_WORK:-build/drt_passes_cases}
rm -rf "$work"
mkdir -p "$work"
status=0

if python3 scripts/drt_passes.py "$log" > "$work/intact.rst" 2> "$work/intact.log" \
   && grep -q "Routing complete; 4 passes" "$work/intact.rst" && grep -q "stubborn tiles" "$work/intact.rst" && grep -q "skipped by the router" "$work/intact.rst"; then
  echo "case: pass intact log gives the table"
else
  echo "case: FAIL intact log: $(cat "$work/intact.log")"
  status=1
fi

run_case() {
  local name=$1 expected=$2 spoil=$3
  local file=$work/$name.log
  sed "$spoil" "$log" > "$file"
  if python3 scripts/drt_passes.py "$file" > "$work/$name.rst" 2> "$work/$name.err"; then
    echo "case: FAIL $name gave a table"
    status=1
  elif grep -q "$expected" "$work/$name.err"; then
    echo "case: pass $name: $(cat "$work/$name.err")"
  else
    echo "case: FAIL $name failed without '$expected': $(cat "$work/$name.err")"
    status=1
  fi
}

run_case no_start "no 'Start detail routing.' line" '/Start detail routing/d'
run_case no_count "has no violation count" '0,/Number of violations = 120/{/Number of violations = 120/d}'
run_case no_time "ended without a time line" '/cpu time = 00:00:41/d'
run_case pass_gap "where pass 1 was expected" 's/Start 1st guides/Start 5th guides/'
python3 scripts/drt_passes.py "$work/missing.log" > /dev/null 2> "$work/missing.err" \
  && { echo "case: FAIL missing log gave a table"; status=1; } \
  || { grep -q "cannot read" "$work/missing.err" && echo "case: pass missing: $(cat "$work/missing.err")" \
       || { echo "case: FAIL missing: $(cat "$work/missing.err")"; status=1; }; }
exit $status
