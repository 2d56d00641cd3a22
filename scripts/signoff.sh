#!/usr/bin/env bash
# make signoff: both levels from the checkout to GDS, both levels' sign-off and every own check
#
# Each check starts as soon as its inputs exist, beside the flow, so that the checks add about ten minutes
# to the flow's critical path instead of about two and a half hours:
#   1. the bank to its views, which the top reads from synthesis on;
#   2. the top's flow to its post-route ECO; beside it, one after another, the bank's sign-off and the
#      checks that read the bank's layout or no layout;
#   3. the top's sign-off, which reads the bank's report (levels check); beside it, one after another, the
#      checks that read the top's ECO database, placement or netlist;
#   4. the checks that read the top's sign-off: the four flat timing runs side by side, then the hand-off
#      views and flat timing's bad inputs.
# The checks beside a flow name the flow's targets with make's -o, so that they never run stage_sync,
# which dates the results that the running flow reads.
# Scan shift of the top simulates the ECO database's netlist while the top's sign-off runs; the script
# then compares it with the netlist that sign-off exported, and fails if the two differ.
# A failed check does not stop the others. The script exits 1 at the end and names every failed check.
# Each check's output is in build/signoff_logs/NAME.log; the flows' output goes to standard output.
#
# SIGNOFF_MAKE sets the make command, SIGNOFF_LOGS the log folder, and SIGNOFF_TOP_ECO and SIGNOFF_TOP_EXPORT
# the two netlists' places (tests/cases/signoff_script runs the script with a stand-in for make).

set -u
cd "$(dirname "$0")/.."

make_cmd=${SIGNOFF_MAKE:-make}
logs=${SIGNOFF_LOGS:-build/signoff_logs}
top_eco=${SIGNOFF_TOP_ECO:-build/btb_top/results/asap7/btb_top/eco}
top_export=${SIGNOFF_TOP_EXPORT:-build/signoff/btb_top/layout/final.v}

rm -rf "$logs"
mkdir -p "$logs"
failed=$logs/failed
: > "$failed"

say() {
  echo "signoff: $(date -u +%H:%M:%S) $*"
}

# check NAME MAKE-ARGUMENTS: one check, its output in $logs/NAME.log
check() {
  local name=$1
  shift
  local start=$SECONDS
  say "start $name"
  if $make_cmd --no-print-directory "$@" > "$logs/$name.log" 2>&1; then
    say "pass $name ($((SECONDS - start)) s)"
  else
    say "FAIL $name ($((SECONDS - start)) s, $logs/$name.log)"
    echo "$name" >> "$failed"
  fi
}

# flow NAME MAKE-ARGUMENTS: a flow stage, its output on standard output
flow() {
  local name=$1
  shift
  local start=$SECONDS
  say "start $name"
  if $make_cmd --no-print-directory "$@"; then
    say "done $name ($((SECONDS - start)) s)"
  else
    say "FAIL $name ($((SECONDS - start)) s)"
    echo "$name" >> "$failed"
  fi
}

say "start at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"

# 1. The bank to its views
flow bank-views bank-views

# 2. The top's flow, and beside it the bank's sign-off and the checks that need no top layout
(
  check bank-signoff -o bank-views bank-signoff
  check bank-physical bank-physical
  check scan-shift-bank scan-shift-bank
  check scan-shift-cases scan-shift-cases
  check fourstate fourstate
  check one-match one-match
  check mutant-proofs mutant-proofs
  check handoff-cases handoff-cases
) &
beside_bank=$!
flow top-eco top-eco
wait $beside_bank

# 3. The top's sign-off, and beside it the checks on the top's layout
(
  check top-physical top-physical
  check top-check -o top-place top-check
  check top-check-floorplan-test -o top-place top-check-floorplan-test
  check scan-inputs scan-inputs
  check scan-inputs-cases scan-inputs-cases
  check check-physical-test check-physical-test
  check power-sources-test power-sources-test
  check scan-shift-top scan-shift-top SCAN_TOP_NETLIST=$top_eco/6_final.v
) &
beside_top=$!
check top-signoff -o top-eco top-signoff

# 4. The checks that read the top's sign-off
check flat-timing -k -j4 flat-timing-func_SS flat-timing-func_FF flat-timing-shift_SS flat-timing-shift_FF
(check handoff handoff) &
handoff=$!
check flat-timing-cases flat-timing-cases
wait $handoff
wait $beside_top

# The netlist that scan shift simulated must be the one that sign-off exported
if cmp -s "$top_eco/6_final.v" "$top_export"; then
  say "pass scan-shift-top-netlist (the ECO netlist equals sign-off's export)"
else
  say "FAIL scan-shift-top-netlist ($top_eco/6_final.v and $top_export differ or are missing)"
  echo scan-shift-top-netlist >> "$failed"
fi

if [ -s "$failed" ]; then
  say "failed: $(tr '\n' ' ' < "$failed")"
  exit 1
fi
say "every own check passed"
