#!/usr/bin/env bash
# Flat timing run
# Usage: flat_timing.sh MODE CORNER, with MODE func or shift and CORNER SS or FF.
set -u -o pipefail

cd "$(dirname "$0")/.."
mode=${1:-}
corner=${2:-}
run="flat_timing $mode $corner"

fail() {
  echo "$run: FAIL $*"
  exit 1
}

case "$mode" in
  func | shift) ;;
  *) fail "mode must be func or shift" ;;
esac
case "$corner" in
  SS) library_set=WC_NLDM_LIB_FILES ;;
  FF) library_set=BC_NLDM_LIB_FILES ;;
  *) fail "corner must be SS or FF" ;;
esac

# Check the tools
for tool in sta make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Resolve the inputs
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_out=${FLAT_TIMING_TOP:-build/signoff/btb_top}
bank_out=${FLAT_TIMING_BANK:-build/signoff/btb_bank}
export FLAT_TIMING_MODE=$mode
export FLAT_TIMING_CORNER=$corner
export FLAT_TIMING_TOP_NETLIST=${FLAT_TIMING_TOP_NETLIST:-$top_out/layout/final.v}
export FLAT_TIMING_BANK_NETLIST=${FLAT_TIMING_BANK_NETLIST:-$bank_out/layout/final.v}
export FLAT_TIMING_TOP_SPEF=${FLAT_TIMING_TOP_SPEF:-${FLAT_TIMING_TOP_PARASITICS:-$top_out/parasitics}/$corner.spef}
export FLAT_TIMING_BANK_SPEF=${FLAT_TIMING_BANK_SPEF:-${FLAT_TIMING_BANK_PARASITICS:-$bank_out/parasitics}/$corner.spef}
export FLAT_TIMING_DEVELOPMENT=${FLAT_TIMING_DEVELOPMENT:-0}
work=${FLAT_TIMING_WORK:-build/flat_timing}
export FLAT_TIMING_WORK=$work
threads=${FLAT_TIMING_THREADS:-4}
[ "$threads" -ge 1 ] 2> /dev/null && [ "$threads" -le 4 ] || fail "FLAT_TIMING_THREADS must be 1 to 4, not '$threads'"

# Keep development runs out of runs/
if [ "$FLAT_TIMING_DEVELOPMENT" = 1 ]; then
  export FLAT_TIMING_REPORTS=${FLAT_TIMING_REPORTS:-$work/reports}
  case "$(realpath -m "$FLAT_TIMING_REPORTS")/" in
    "$(realpath -m runs)"/*) fail "a development run writes no reports under runs/" ;;
  esac
else
  export FLAT_TIMING_REPORTS=${FLAT_TIMING_REPORTS:-runs/flat_timing}
fi

# Ask the flow for its Liberty files
# The standard cells are the corner's list of the bank's configuration (LVT, RVT and SLVT), and the memories
# are the MACRO_LIBS of both levels. The top's own lists are not used, because they hold the bank's Liberty
# views, which would replace the bank's netlist.
flow_list() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f "$FLOW_HOME/Makefile" \
    FLOW_HOME="$FLOW_HOME" DESIGN_CONFIG="$1" WORK_HOME="$work/flow" "print-$2" | sed -n "s/^$2: //p"
}
if [ -z "${FLAT_TIMING_LIBERTY:-}" ]; then
  cells=$(flow_list flow/btb_bank/config.mk "$library_set") || fail "the flow did not give $library_set"
  bank_macros=$(flow_list flow/btb_bank/config.mk MACRO_LIBS) || fail "the flow did not give the bank's MACRO_LIBS"
  top_macros=$(flow_list flow/btb_top/config.mk MACRO_LIBS) || fail "the flow did not give the top's MACRO_LIBS"
  [ -n "$cells" ] && [ -n "$bank_macros" ] && [ -n "$top_macros" ] || fail "the flow gave an empty Liberty list"
  FLAT_TIMING_LIBERTY="$cells $bank_macros $top_macros"
fi
export FLAT_TIMING_LIBERTY

# Run one session for this mode and corner
mkdir -p "$work" "$FLAT_TIMING_REPORTS" || fail "cannot create $work or $FLAT_TIMING_REPORTS"
log=$work/${mode}_$corner.log
verdict=$FLAT_TIMING_REPORTS/${mode}_$corner.verdict.txt
rm -f "$verdict"
: > "$log"
echo "$run: sta with $threads threads, log $log"
timeout "${FLAT_TIMING_TIMEOUT:-3600}" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
  > "$log" 2>&1 &
session=$!
tail -n +1 -f --pid=$session "$log" | grep --line-buffered "^flat_timing "
wait $session
status=$?

# Judge the session
[ $status -eq 124 ] && fail "sta timed out (log $log)"
[ -s "$verdict" ] || fail "sta ended with status $status and wrote no verdict (log $log)"
if [ $status -ne 0 ]; then
  echo "$run: $(cat "$verdict")"
  exit 1
fi
grep -q "^PASS" "$verdict" || fail "sta ended with status 0 but the verdict is: $(cat "$verdict")"
echo "$run: $(cat "$verdict")"
