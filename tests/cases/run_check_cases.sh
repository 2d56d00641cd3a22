#!/usr/bin/env bash
# Floorplan check cases
# Usage: run_check_cases.sh PLACED_ODB CHECK_COMMAND...
# Each case spoils a copy of the placed database, and the check must then fail with the case's miss.
# CASE_DIR names the folder for the spoiled copies and logs (build/tests by default).
set -u
placed=$1
shift
folder=${CASE_DIR:-build/tests}
mkdir -p "$folder"
status=0
for case in tests/cases/floorplan_*.tcl; do
  name=$(basename "$case" .tcl)
  expected=$(sed -n 's/^# expect: //p' "$case")
  echo "case: $name"
  if ! CASE_IN=$placed CASE_OUT=$folder/$name.odb openroad -no_init -no_splash -threads 1 -exit "$case" \
      > "$folder/$name.build.log" 2>&1 || [ ! -f "$folder/$name.odb" ]; then
    echo "case: FAIL $name could not build its input ($folder/$name.build.log)"
    status=1
    continue
  fi
  if CHECK_DB=$PWD/$folder/$name.odb "$@" > "$folder/$name.log" 2>&1; then
    echo "case: FAIL $name passed the check"
    status=1
  elif grep -q "check: MISS.*$expected" "$folder/$name.log"; then
    echo "case: pass $name: $(grep -m1 "check: MISS.*$expected" "$folder/$name.log")"
  else
    echo "case: FAIL $name failed without the expected miss ($folder/$name.log)"
    status=1
  fi
done
exit $status
