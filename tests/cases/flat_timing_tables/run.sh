#!/usr/bin/env bash
# Bad inputs for scripts/flat_timing_tables.py
# The committed flat timing reports must give the tables. Each case then spoils a copy of them in one way,
# and the script must stop with the case's message and write no table.
set -u
cd "$(dirname "$0")/../../.."
reports=${FLAT_TIMING_REPORTS:-runs/flat_timing}
work=${FLAT_TIMING_TABLES_WORK:-build/flat_timing_tables_cases}
rm -rf "$work"
mkdir -p "$work"
status=0

run_case() {
  local name=$1 expected=$2 spoil=$3
  local dir=$work/$name
  cp -r "$reports" "$dir"
  (cd "$dir" && eval "$spoil") || { echo "case: FAIL $name could not be set up"; status=1; return; }
  if python3 scripts/flat_timing_tables.py "$dir" "case $name" "$dir/out.inc" > "$dir/log" 2>&1; then
    echo "case: FAIL $name gave tables"
    status=1
  elif [ -e "$dir/out.inc" ]; then
    echo "case: FAIL $name left a table file"
    status=1
  elif grep -q "$expected" "$dir/log"; then
    echo "case: pass $name: $(grep ERROR "$dir/log")"
  else
    echo "case: FAIL $name failed without '$expected': $(cat "$dir/log")"
    status=1
  fi
}

if python3 scripts/flat_timing_tables.py "$reports" "intact reports" "$work/intact.inc" > "$work/intact.log" 2>&1 \
   && grep -q "table-end: verdicts" "$work/intact.inc"; then
  echo "case: pass intact reports give every table"
else
  echo "case: FAIL intact reports: $(cat "$work/intact.log")"
  status=1
fi
run_case missing_run "func_FF.summary.txt: missing" "rm func_FF.summary.txt"
run_case empty_verdict "shift_SS.verdict.txt: missing or empty" ": > shift_SS.verdict.txt"
run_case no_limits "section 'Clock limits (ps)' missing" "sed -i 's/^Clock limits (ps)/Clock bounds/' func_SS.summary.txt"
run_case short_group_row "unreadable group row" "sed -i '0,/^  lookup     u_bank0/s/^  lookup     u_bank0 *input *[0-9.-]*/  lookup     u_bank0  input/' func_SS.summary.txt"
run_case bad_number "cannot read 'n/a'" "sed -i '0,/^  demote     u_bank1/s/^\(  demote     u_bank1  input \) *[0-9.-]*/\1      n\/a/' func_FF.summary.txt"
run_case missing_bank "func_SS: no row for event u_bank3" "sed -i '/^  event      u_bank3/d' func_SS.summary.txt"
run_case bad_limit_row "unreadable limit row" "sed -i 's/^\(  skew within top, clk.*\)over$/\1 far over/' func_FF.summary.txt; sed -i 's/^\(  skew within top, clk.*\)within$/\1 maybe/' func_FF.summary.txt"
exit $status
