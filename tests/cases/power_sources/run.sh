#!/usr/bin/env bash
# Power sources cases
# Usage: tests/cases/power_sources/run.sh TOP_ODB BANK_ODB
# Each case runs scripts/power_sources.tcl on the top or the bank, as built or spoiled, and must fail or
# pass as it says, with its expected line. CASE_DIR names the folder for spoiled copies, outputs and logs
# (build/tests/power_sources by default).
set -u
top=$1
bank=$2
folder=${CASE_DIR:-build/tests/power_sources}
mkdir -p "$folder"
status=0
for case in tests/cases/power_sources/*.tcl; do
  name=$(basename "$case" .tcl)
  mode=$(sed -n 's/^# mode: //p' "$case")
  input=$(sed -n 's/^# input: //p' "$case")
  settings=$(sed -n 's/^# environment: //p' "$case")
  result=$(sed -n 's/^# result: //p' "$case")
  expected=$(sed -n 's/^# expect: //p' "$case")
  echo "case: $name ($mode, $input input, expected to $result)"
  case $mode in
    bumps) source_db=$top ;;
    landings) source_db=$bank ;;
    *) echo "case: FAIL $name names no mode"; status=1; continue ;;
  esac

  # Build the case's input
  database=$folder/$name.odb
  rm -f "$database" "$folder/$name.toml"
  case $input in
    unchanged)
      database=$source_db ;;
    missing)
      ;;
    spoiled)
      if ! CASE_IN=$source_db CASE_OUT=$database openroad -no_init -no_splash -threads 1 -exit "$case" \
          > "$folder/$name.build.log" 2>&1 || [ ! -f "$database" ]; then
        echo "case: FAIL $name could not build its input ($folder/$name.build.log)"
        status=1
        continue
      fi ;;
    *) echo "case: FAIL $name names no input"; status=1; continue ;;
  esac

  # Run the generator and judge its exit and its last line
  env $settings POWER_MODE=$mode POWER_DB=$database POWER_TOP_DB=$top POWER_OUT=$folder/$name.toml \
    openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl > "$folder/$name.log" 2>&1
  exit_code=$?
  line=$(grep '^power_sources: ' "$folder/$name.log" | tail -n 1)
  if [ "$result" = fail ] && [ $exit_code -eq 0 ]; then
    echo "case: FAIL $name passed ($folder/$name.log)"
    status=1
  elif [ "$result" = pass ] && [ $exit_code -ne 0 ]; then
    echo "case: FAIL $name failed with exit $exit_code: $line"
    status=1
  elif ! grep -qE "^power_sources: .*$expected" <<< "$line"; then
    echo "case: FAIL $name ended without the expected line ($folder/$name.log): $line"
    status=1
  else
    echo "case: pass $name, exit $exit_code: $line"
  fi
done
if [ $status -eq 0 ]; then
  echo "case: every power sources case behaved as expected"
else
  echo "case: FAIL some power sources cases"
fi
exit $status
