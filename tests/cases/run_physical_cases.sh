#!/usr/bin/env bash
# Physical check cases
# Usage: run_physical_cases.sh BANK_ODB TOP_ODB
# Each case spoils a copy of one level's database or tightens a bar, and the check must then fail with the
# case's miss. CASE_DIR names the folder for the spoiled copies and logs (build/tests by default).
set -u
bank=$1
top=$2
folder=${CASE_DIR:-build/tests}
mkdir -p "$folder"
status=0
for case in tests/cases/physical_*.tcl; do
  name=$(basename "$case" .tcl)
  level=$(sed -n 's/^# level: //p' "$case")
  input=$(sed -n 's/^# input: //p' "$case")
  settings=$(sed -n 's/^# environment: //p' "$case")
  expected=$(sed -n 's/^# expect: //p' "$case")
  echo "case: $name"
  case $level in
    bank) source_db=$bank ;;
    top) source_db=$top ;;
    *) echo "case: FAIL $name names no level"; status=1; continue ;;
  esac

  # Build the case's input
  database=$PWD/$folder/$name.odb
  rm -f "$database"
  case $input in
    unchanged)
      database=$source_db ;;
    missing)
      ;;
    *)
      if ! CASE_IN=$source_db CASE_OUT=$database openroad -no_init -no_splash -threads 1 -exit "$case" \
          > "$folder/$name.build.log" 2>&1 || [ ! -f "$database" ]; then
        echo "case: FAIL $name could not build its input ($folder/$name.build.log)"
        status=1
        continue
      fi ;;
  esac

  # Run the check, which must fail with the expected line
  if env $settings PHYSICAL_DB=$database openroad -no_init -no_splash -threads 1 -exit scripts/check_physical.tcl \
      > "$folder/$name.log" 2>&1; then
    echo "case: FAIL $name passed the check"
    status=1
  elif line=$(grep -m1 -E "check: (MISS|cannot run).*$expected" "$folder/$name.log"); then
    echo "case: pass $name: $line"
  else
    echo "case: FAIL $name failed without the expected miss ($folder/$name.log)"
    status=1
  fi
done
exit $status
