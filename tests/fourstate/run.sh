#!/usr/bin/env bash
# Four-state reset simulation
set -u -o pipefail

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/fourstate
bench=tests/fourstate/btb_fourstate_tb.sv
kit_models=$FLOW_HOME/platforms/asap7/verilog

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

# check the tools and inputs
for tool in iverilog vvp jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '$(iverilog -V 2>&1 | head -n 1)'"
[ -f design.json ] || fail "design.json is missing"
mapfile -t rtl < <(jq -r '.files[]' design.json) || fail "design.json has no file list"
[ "${#rtl[@]}" -gt 0 ] || fail "design.json lists no RTL"
for file in "$bench" macros/fakeregfile_64x64.v "${rtl[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.vvp "$out"/*.log

# Copy the kit's memory models and make their writes plain. The shipped models OR the data into the word, which
# keeps a never-written bit unknown. The specify blocks are dropped because Icarus cannot parse their edge paths.
models=()
for macro in fakeram_256x128 fakeram7_256x32; do
  [ -f "$kit_models/$macro.v" ] || fail "$kit_models/$macro.v is missing"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$kit_models/$macro.v" > "$out/$macro.v" || fail "cannot copy $macro"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || fail "the write of $macro was not corrected"
  ! grep -q '| *(mem\[addr_in\])' "$out/$macro.v" || fail "$macro still ORs its writes"
  ! grep -q 'specify' "$out/$macro.v" || fail "$macro still has a specify block"
  models+=("$out/$macro.v")
done
echo "fourstate: memory models copied to $out with plain writes"

# build
echo "fourstate: building with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -s btb_fourstate_tb -o "$out/btb_fourstate.vvp" \
    "$bench" "${rtl[@]}" macros/fakeregfile_64x64.v "${models[@]}" > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/build.log" | head -n 20
  fail "build error ($out/build.log)"
fi
[ -f "$out/btb_fourstate.vvp" ] || fail "no simulation image"
echo "fourstate: built, $(grep -c 'sorry: constant selects' "$out/build.log") wide-sensitivity notes in $out/build.log"

# simulate
start=$(date +%s)
timeout 60 vvp -n "$out/btb_fourstate.vvp" 2>&1 | tee "$out/sim.log" | grep --line-buffered '^fourstate:'
status=${PIPESTATUS[0]}
echo "fourstate: simulation took $(( $(date +%s) - start )) s"
[ "$status" -eq 124 ] && fail "simulation timed out"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

# A memory that is enabled with an unknown address or write enable is wiped by its model.
wiped=$(sed -n '/core checks start/,$p' "$out/sim.log" | grep -c 'warning: ce_in=1')
[ "$wiped" -eq 0 ] || fail "$wiped memory accesses with an unknown address or write enable after reset"

grep -q '^fourstate: FAIL' "$out/sim.log" && fail "see $out/sim.log"
grep -qx 'fourstate: PASS' "$out/sim.log" || fail "no PASS line in $out/sim.log"
exit 0
