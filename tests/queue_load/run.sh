#!/usr/bin/env bash
# Write queue load of each bank in the bench's runs
# Usage: run.sh [OUT [RUN...]]
# Builds the top-level testbench as sign-off's bench does, with a probe bound into every bank that counts
# the demotions and invalidates arriving at its ports, the drops that it flags and its peak occupancy.
# The bench itself sees the banks only through the APB counters, which add up the banks. Runs default to
# test=workload and test=busy_bank.
set -u -o pipefail

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${1:-build/queue_load}
shift || true
runs=("$@")
[ "${#runs[@]}" -gt 0 ] || runs=(workload busy_bank)
kit_models=$FLOW_HOME/platforms/asap7/verilog
status=0

fail() {
  echo "queue_load: FAIL $*"
  exit 1
}

# check the tools and inputs
for tool in verilator make jq; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f design.json ] || fail "design.json is missing"
mapfile -t sources < <(jq -r '.files[], .bench.files[]' design.json) || fail "design.json has no file list"
[ "${#sources[@]}" -gt 0 ] || fail "design.json lists no files"
top=$(jq -r '.bench.top' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)
for file in "${sources[@]}" macros/fakeregfile_64x64.v tests/formal/icg_model.sv tests/queue_load/btb_queue_probe.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out" || fail "cannot create $out"

# Copy the kit's memory models with plain writes. The shipped models OR the data into the word.
models=()
for macro in fakeram_256x128 fakeram7_256x32; do
  [ -f "$kit_models/$macro.v" ] || fail "$kit_models/$macro.v is missing"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$kit_models/$macro.v" > "$out/$macro.v" || fail "cannot copy $macro"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || fail "the write of $macro was not corrected"
  models+=("$out/$macro.v")
done

# build
echo "queue_load: building $top with $(verilator --version)"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module "$top" -o bench -Irtl -Imodel -Itb \
    "${models[@]}" macros/fakeregfile_64x64.v tests/formal/icg_model.sv "${sources[@]}" \
    tests/queue_load/btb_queue_probe.sv > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -n 10
  fail "build error ($out/build.log)"
fi

# run each test and show the bench's counters beside the probes
for run in "${runs[@]}"; do
  log=$out/$run.log
  echo "queue_load: running +test=$run"
  "$out/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" > "$log" 2>&1
  if ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "queue_load: FAIL +test=$run did not pass ($log)"
    status=1
    continue
  fi
  if ! grep -q '^queue: ' "$log"; then
    echo "queue_load: FAIL +test=$run printed no probe lines ($log)"
    status=1
    continue
  fi
  grep "^FIGURE\|demotions .* queue drops\|bank 0 got" "$log" | sed "s/^/queue_load: $run: bench: /"
  sed -n "s/^queue: $top\.dut\.\(u_bank[0-9]\)\.u_queue_probe\.report /\1 /p" "$log" | sed "s/^/queue_load: $run: /"
done
exit $status
