#!/usr/bin/env bash
# Test of scripts/signoff.sh with a stand-in for make (fake_make.sh)
# The intact run must pass, call every check, and run the bank's sign-off before the top's. Each bad case
# must make the script exit 1 and name the failed check.
set -u
cd "$(dirname "$0")/../../.."
work=${SIGNOFF_SCRIPT_WORK:-build/signoff_script_cases}
rm -rf "$work"
mkdir -p "$work"
status=0

# run_case NAME EXPECTED FAILING-TARGETS [export netlist]
run_case() {
  local name=$1 expected=$2 failing=$3 export_text=${4:-netlist}
  local case_work=$work/$name
  mkdir -p "$case_work/eco"
  echo netlist > "$case_work/eco/6_final.v"
  echo "$export_text" > "$case_work/final.v"
  SIGNOFF_MAKE="$PWD/tests/cases/signoff_script/fake_make.sh" SIGNOFF_LOGS="$case_work/logs" \
    SIGNOFF_TOP_ECO="$case_work/eco" SIGNOFF_TOP_EXPORT="$case_work/final.v" \
    FAKE_MAKE_CALLS="$case_work/calls" FAKE_MAKE_FAIL="$failing" \
    scripts/signoff.sh > "$case_work/run.log" 2>&1
  local rc=$?
  if [ -z "$expected" ]; then
    if [ $rc -eq 0 ] && grep -q "every own check passed" "$case_work/run.log"; then
      echo "case: pass $name"
    else
      echo "case: FAIL $name: exit $rc ($case_work/run.log)"
      status=1
    fi
  elif [ $rc -ne 0 ] && grep -q "failed: .*$expected" "$case_work/run.log"; then
    echo "case: pass $name: $(grep 'failed:' "$case_work/run.log" | sed 's/^signoff: [0-9:]* //')"
  else
    echo "case: FAIL $name: exit $rc without 'failed: ... $expected' ($case_work/run.log)"
    status=1
  fi
}

run_case intact "" ""
# Every check of the intact run was called
calls=$work/intact/calls
for target in bank-views top-eco bank-signoff bank-physical scan-shift-bank scan-shift-cases fourstate one-match \
              mutant-proofs handoff-cases top-physical top-check top-check-floorplan-test scan-inputs \
              scan-inputs-cases check-physical-test power-sources-test scan-shift-top top-signoff \
              flat-timing-func_SS flat-timing-func_FF flat-timing-shift_SS flat-timing-shift_FF handoff \
              flat-timing-cases; do
  if ! grep -qw -- "$target" "$calls"; then
    echo "case: FAIL intact: $target was not called"
    status=1
  fi
done
# The bank's sign-off ends before the top's starts, and the checks beside a flow leave its targets alone
bank_line=$(grep -n -- " bank-signoff" "$calls" | head -1 | cut -d: -f1)
top_line=$(grep -n -- " top-signoff" "$calls" | head -1 | cut -d: -f1)
if [ -z "$bank_line" ] || [ -z "$top_line" ] || [ "$bank_line" -ge "$top_line" ]; then
  echo "case: FAIL intact: the top's sign-off was not called after the bank's"
  status=1
fi
for pair in "bank-views bank-signoff" "top-place top-check" "top-eco top-signoff"; do
  set -- $pair
  if ! grep -q -- "-o $1 $2" "$calls"; then
    echo "case: FAIL intact: $2 was called without -o $1"
    status=1
  fi
done
[ $status -eq 0 ] && echo "case: pass intact calls"

run_case failed_check "flat-timing" "flat-timing-func_FF"
run_case failed_beside_flow "mutant-proofs" "mutant-proofs"
run_case failed_flow "top-eco" "top-eco"
run_case netlists_differ "scan-shift-top-netlist" "" "another netlist"
exit $status
