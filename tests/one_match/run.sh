#!/usr/bin/env bash
# One-match checks of the bank sets in the bench's runs
# Usage: run.sh [OUT]
# Builds the top-level testbench with tb/btb_one_match_check.sv bound into every bank, runs every test
# that design.json lists, and requires each to pass with the checks counting compares and tag writes.
# Then each case under tests/cases/one_match patches a copy of the RTL, runs the test that its 'test:'
# line names, and must fail on the check that its 'expect:' line quotes.
set -u -o pipefail

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${1:-build/one_match}
kit_models=$FLOW_HOME/platforms/asap7/verilog
checker=tb/btb_one_match_check.sv
status=0

fail() {
  echo "one_match: FAIL $*"
  exit 1
}

# check the tools and inputs
for tool in verilator make jq patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f design.json ] || fail "design.json is missing"
mapfile -t rtl < <(jq -r '.files[]' design.json) || fail "design.json has no file list"
mapfile -t bench < <(jq -r '.bench.files[]' design.json) || fail "design.json has no bench file list"
mapfile -t tests < <(jq -r '.bench.plusargs[]' design.json | sed -n 's/^+test=\([a-z_0-9]*\)$/\1/p')
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || fail "design.json lists no files"
[ "${#tests[@]}" -eq "$(jq -r '.bench.plusargs | length' design.json)" ] ||
  fail "design.json has a bench run that is not a plain +test=NAME"
top=$(jq -r '.bench.top' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)
for file in "${rtl[@]}" "${bench[@]}" "$checker" macros/fakeregfile_64x64.v tests/formal/icg_model.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
mapfile -t cases < <(ls tests/cases/one_match/*.patch 2> /dev/null)
[ "${#cases[@]}" -gt 0 ] || fail "no case in tests/cases/one_match"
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

# Copy the RTL into DIR, patch it when a case is given, and build the bench with the checks.
# build DIR [CASE]
build() {
  local dir=$1 case=${2:-}
  local sources=()
  rm -rf "$dir"
  mkdir -p "$dir/rtl" || fail "cannot create $dir"
  cp "${rtl[@]}" "$dir/rtl/" || fail "cannot copy the RTL"
  if [ -n "$case" ]; then
    (cd "$dir" && patch -s -p1 < "$OLDPWD/$case") || { echo "one_match: $case does not apply"; return 1; }
  fi
  for file in "${rtl[@]}"; do
    sources+=("$dir/$file")
  done
  echo "one_match: building $top in $dir"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$dir/obj" --prefix Vbench --top-module "$top" -o bench \
    -I"$dir/rtl" -Imodel -Itb -j 2 "${models[@]}" macros/fakeregfile_64x64.v tests/formal/icg_model.sv \
    "${sources[@]}" "${bench[@]}" "$checker" > "$dir/build.log" 2>&1 && [ -x "$dir/obj/bench" ] ||
    { echo "one_match: build error ($dir/build.log)"; return 1; }
}

# run DIR TEST
run() {
  local dir=$1 test=$2
  timeout 300 "$dir/obj/bench" "+test=$test" "+period_ns=$period" > "$dir/$test.log" 2>&1
}

# A run passes when BENCH PASS is its last line before the checks' counts and Verilator's closing report.
passed() {
  local log=$1
  [ "$(grep -v '^- \|^one_match: ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
    ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"
}

# add up what the checks of every bank saw in one log
counted() {
  local log=$1 what=$2
  sed -n "s/^one_match: .*: \([0-9]*\) $what checked\$/\1/p" "$log" | awk '{ total += $1 } END { print total + 0 }'
}

# every test on the unpatched RTL
plain=$out/plain
build "$plain" || fail "the unpatched bench did not build"
compares=0
writes=0
for test in "${tests[@]}"; do
  if ! run "$plain" "$test" || ! passed "$plain/$test.log"; then
    echo "one_match: FAIL +test=$test does not pass with the checks ($plain/$test.log)"
    grep -m 3 'ERROR\|%Error' "$plain/$test.log" | sed 's/^/one_match:   /'
    status=1
    continue
  fi
  test_compares=$(counted "$plain/$test.log" compares)
  test_writes=$(counted "$plain/$test.log" "tag writes")
  echo "one_match: +test=$test passed, $test_compares compares and $test_writes tag writes checked"
  compares=$((compares + test_compares))
  writes=$((writes + test_writes))
done
if [ "$compares" -eq 0 ] || [ "$writes" -eq 0 ]; then
  echo "one_match: FAIL the checks saw $compares compares and $writes tag writes over all tests"
  status=1
fi

# each case must fail on its check
for case in "${cases[@]}"; do
  name=$(basename "$case" .patch)
  test=$(sed -n 's/^test: //p' "$case")
  expected=$(sed -n 's/^expect: //p' "$case")
  if [ -z "$test" ] || [ -z "$expected" ]; then
    echo "one_match: FAIL $name has no 'test:' or 'expect:' line"
    status=1
    continue
  fi
  dir=$out/$name
  if ! build "$dir" "$case"; then
    echo "one_match: FAIL $name could not be built"
    status=1
    continue
  fi
  echo "one_match: $name: running +test=$test"
  run "$dir" "$test"
  if passed "$dir/$test.log"; then
    echo "one_match: FAIL $name passed +test=$test"
    status=1
  elif grep -q "Assertion failed.*$expected" "$dir/$test.log"; then
    echo "one_match: $name failed as expected: $(grep -m 1 "Assertion failed.*$expected" "$dir/$test.log")"
  else
    echo "one_match: FAIL $name failed without the expected check ($dir/$test.log)"
    grep -m 3 'ERROR\|%Error' "$dir/$test.log" | sed 's/^/one_match:   /'
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "one_match: FAIL"
  exit 1
fi
echo "one_match: every test passed with the checks and every case failed on its check"
