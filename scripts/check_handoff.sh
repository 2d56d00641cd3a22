#!/usr/bin/env bash
# Hand-off views check
# Usage: check_handoff.sh DIR. Every view that the integration notes list must be in DIR and not empty.
set -u

views=${1:-}
fail() {
  echo "check_handoff: FAIL $*"
  exit 1
}
[ -n "$views" ] || fail "usage: check_handoff.sh DIR"
[ -d "$views" ] || fail "no folder $views"

# Look for each view
status=0
for view in btb_top.gds btb_top.lef btb_bank.lef \
            btb_top_slow.lib btb_top_fast.lib btb_bank_slow.lib btb_bank_fast.lib \
            btb_top.v btb_bank.v \
            btb_top_slow.spef btb_top_fast.spef btb_bank_slow.spef btb_bank_fast.spef \
            btb_top_func.sdc btb_top_shift.sdc; do
  if [ ! -f "$views/$view" ]; then
    echo "check_handoff: FAIL $view is missing"
    status=1
  elif [ ! -s "$views/$view" ]; then
    echo "check_handoff: FAIL $view is empty"
    status=1
  else
    echo "check_handoff: $view, $(stat -c %s "$views/$view") bytes"
  fi
done

[ $status -eq 0 ] || fail "$views is incomplete"
echo "check_handoff: PASS, every view is in $views"
