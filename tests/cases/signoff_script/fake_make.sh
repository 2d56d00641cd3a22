#!/usr/bin/env bash
# Stand-in for make in the test of scripts/signoff.sh
# It logs each call with its arguments to $FAKE_MAKE_CALLS, waits a little for the checks that the script
# runs beside a flow, and fails when one of its targets is named in $FAKE_MAKE_FAIL.
set -u
echo "$*" >> "$FAKE_MAKE_CALLS"
for argument in "$@"; do
  case $argument in
    top-eco) sleep 1 ;;
  esac
  for target in ${FAKE_MAKE_FAIL:-}; do
    [ "$argument" = "$target" ] && { echo "fake make: $target fails"; exit 2; }
  done
done
exit 0
