#!/usr/bin/env bash
# Scan shift cases
# Usage: run_cases.sh BANK_NETLIST OUT RUN_COMMAND...
# Each case spoils a copy of the bank's netlist, and the scan shift must then fail with every line that
# the case expects.
set -u
netlist=$1
out=$2
shift 2
PYTHON=${PYTHON:-python3}
mkdir -p "$out"
if [ ! -f "$netlist" ]; then
  echo "case: FAIL $netlist is missing"
  exit 1
fi
status=0
for case in tests/cases/scan/*.py; do
  name=$(basename "$case" .py)
  echo "case: $name"
  if ! "$PYTHON" "$case" "$netlist" "$out/$name.v"; then
    echo "case: FAIL $name could not build its netlist"
    status=1
    continue
  fi
  if "$@" btb_bank "$out/$name" "$out/$name.v" > "$out/$name.log" 2>&1; then
    echo "case: FAIL $name passed the scan shift ($out/$name.log)"
    status=1
    continue
  fi
  missing=0
  while read -r expected; do
    if line=$(grep -m 1 -E -- "$expected" "$out/$name.log"); then
      echo "case:   $line"
    else
      echo "case:   no line matches '$expected'"
      missing=1
    fi
  done < <(sed -n 's/^# expect: //p' "$case")
  if [ "$missing" -eq 0 ]; then
    echo "case: pass $name failed as expected"
  else
    echo "case: FAIL $name failed without the expected lines ($out/$name.log)"
    status=1
  fi
done
exit $status
