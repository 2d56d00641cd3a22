#!/usr/bin/env bash
# Floorplan check cases
# Usage: run_check_cases.sh PLACED_ODB CHECK_COMMAND...
# Each case spoils a copy of the placed database, and the check must then fail with the case's miss.
set -u
placed=$1
shift
mkdir -p build/tests
status=0
for case in tests/cases/floorplan_*.tcl; do
  name=$(basename "$case" .tcl)
  expected=$(sed -n 's/^# expect: //p' "$case")
  echo "case: $name"
  if ! CASE_IN=$placed CASE_OUT=build/tests/$name.odb openroad -no_init -no_splash -exit "$case" \
      > "build/tests/$name.build.log" 2>&1 || [ ! -f "build/tests/$name.odb" ]; then
    echo "case: FAIL $name could not build its input (build/tests/$name.build.log)"
    status=1
    continue
  fi
  if CHECK_DB=$PWD/build/tests/$name.odb "$@" > "build/tests/$name.log" 2>&1; then
    echo "case: FAIL $name passed the check"
    status=1
  elif grep -q "check: MISS.*$expected" "build/tests/$name.log"; then
    echo "case: pass $name: $(grep -m1 "check: MISS.*$expected" "build/tests/$name.log")"
  else
    echo "case: FAIL $name failed without the expected miss (build/tests/$name.log)"
    status=1
  fi
done
exit $status
