#!/usr/bin/env bash
# Scan input proof run
# Usage: scan_inputs.sh, or scan_inputs.sh --liberty to print the Liberty files it reads.
set -u -o pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "scan inputs: FAIL $*"
  exit 1
}

# Check the tools
for tool in sta make timeout gzip; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Resolve the inputs
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${SCAN_INPUTS_WORK:-build/scan_inputs}
design=${SCAN_INPUTS_DESIGN:-btb_top}
top_netlist=${SCAN_INPUTS_TOP_NETLIST:-build/btb_top/results/asap7/btb_top/base/6_final.v}
bank_netlist=${SCAN_INPUTS_BANK_NETLIST:-build/btb_bank/results/asap7/btb_bank/base/6_final.v}
case "$design" in
  btb_top)
    netlists="$bank_netlist $top_netlist"
    ports="scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]"
    ;;
  btb_bank)
    netlists=$bank_netlist
    ports="scan_in[0] scan_in[1]"
    ;;
  *) fail "SCAN_INPUTS_DESIGN must be btb_top or btb_bank, not '$design'" ;;
esac
export SCAN_INPUTS_DESIGN=$design
export SCAN_INPUTS_NETLISTS=$netlists
export SCAN_INPUTS_PORTS=${SCAN_INPUTS_PORTS:-$ports}
export SCAN_INPUTS_ENABLE=${SCAN_INPUTS_ENABLE:-scan_en}
export SCAN_INPUTS_CONSTRAINTS=${SCAN_INPUTS_CONSTRAINTS:-constraints/$design.func.sdc}

# Ask the flow for its Liberty files
# The standard cells are the slow corner's list for the top's threshold voltages, and the memories are the
# MACRO_LIBS of both levels. The top's SLOW_LIB_FILES is not used, because it holds the bank's Liberty view,
# which would replace the bank's netlist.
flow_list() {
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f "$FLOW_HOME/Makefile" \
    FLOW_HOME="$FLOW_HOME" DESIGN_CONFIG="$1" WORK_HOME="$work/flow" "print-$2" | sed -n "s/^$2: //p"
}
if [ -z "${SCAN_INPUTS_LIBERTY:-}" ]; then
  cells=$(flow_list flow/btb_top/config.mk WC_NLDM_LIB_FILES) || fail "the flow did not give WC_NLDM_LIB_FILES"
  top_macros=$(flow_list flow/btb_top/config.mk MACRO_LIBS) || fail "the flow did not give the top's MACRO_LIBS"
  bank_macros=$(flow_list flow/btb_bank/config.mk MACRO_LIBS) || fail "the flow did not give the bank's MACRO_LIBS"
  [ -n "$cells" ] && [ -n "$top_macros" ] && [ -n "$bank_macros" ] || fail "the flow gave an empty Liberty list"
  SCAN_INPUTS_LIBERTY="$cells $top_macros $bank_macros"
fi
export SCAN_INPUTS_LIBERTY
if [ "${1:-}" = --liberty ]; then
  echo "$SCAN_INPUTS_LIBERTY"
  exit 0
fi

# Check the files
for netlist in $netlists; do
  [ -s "$netlist" ] || fail "missing input: netlist $netlist (set SCAN_INPUTS_TOP_NETLIST or SCAN_INPUTS_BANK_NETLIST)"
done
for path in $SCAN_INPUTS_LIBERTY "$SCAN_INPUTS_CONSTRAINTS"; do
  [ -s "$path" ] || fail "missing input: $path"
done

# Run one sta session
mkdir -p "$work" || fail "cannot create $work"
log=$work/$design.log
: > "$log"
echo "scan inputs: $design from $netlists, log $log"
timeout "${SCAN_INPUTS_TIMEOUT:-1800}" sta -no_init -no_splash -threads 1 -exit scripts/scan_inputs.tcl \
  > "$log" 2>&1 &
session=$!
tail -n +1 -f --pid=$session "$log" | grep --line-buffered "^scan inputs: "
wait $session
status=$?

# Judge the session
# Only a clean exit whose last verdict is PASS passes, because sta can end early on a Tcl error.
[ $status -eq 124 ] && fail "sta timed out (log $log)"
verdict=$(grep "^scan inputs: \(PASS\|FAIL\)" "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "${verdict#scan inputs: PASS}" != "$verdict" ]; then
  exit 0
fi
[ -n "$verdict" ] || fail "sta ended with status $status and gave no verdict (log $log)"
[ $status -ne 0 ] || fail "sta ended with status 0 after a failure (log $log)"
exit 1
