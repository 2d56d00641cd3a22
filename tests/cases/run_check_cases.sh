#!/usr/bin/env bash
# Floorplan check cases
# Usage: run_check_cases.sh LEVEL PLACED_ODB CHECK_COMMAND...
# Each case of the level (its '# level:' line) spoils a copy of the placed database, and the check must
# then fail with the case's miss. CASE_DIR names the folder for the spoiled copies and logs
# (build/tests by default).
set -u
level=$1
placed=$2
shift 2
folder=${CASE_DIR:-build/tests}
mkdir -p "$folder"
folder=$(cd "$folder" && pwd)
status=0
cases=0
for case in tests/cases/floorplan_*.tcl; do
  [ "$(sed -n 's/^# level: //p' "$case")" = "$level" ] || continue
  cases=$((cases + 1))
  name=$(basename "$case" .tcl)
  expected=$(sed -n 's/^# expect: //p' "$case")
  echo "case: $name"
  if ! CASE_IN=$placed CASE_OUT=$folder/$name.odb openroad -no_init -no_splash -threads 1 -exit "$case" \
      > "$folder/$name.build.log" 2>&1 || [ ! -f "$folder/$name.odb" ]; then
    echo "case: FAIL $name could not build its input ($folder/$name.build.log)"
    status=1
    continue
  fi
  if CHECK_DB=$folder/$name.odb "$@" > "$folder/$name.log" 2>&1; then
    echo "case: FAIL $name passed the check"
    status=1
  elif grep -q "check: MISS.*$expected" "$folder/$name.log"; then
    echo "case: pass $name: $(grep -m1 "check: MISS.*$expected" "$folder/$name.log")"
  else
    echo "case: FAIL $name failed without the expected miss ($folder/$name.log)"
    status=1
  fi
done
if [ "$cases" -eq 0 ]; then
  echo "case: FAIL no case for $level"
  status=1
fi
exit $status
