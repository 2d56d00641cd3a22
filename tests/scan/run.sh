#!/usr/bin/env bash
# Scan shift simulation
# Usage: run.sh [--simulator icarus|verilator] [--timeout SECONDS] [--black-box CELL]... TOP OUT NETLIST...
set -u -o pipefail

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON=${PYTHON:-python3}
simulator=icarus
time_limit=3600
black_boxes=()
while [ $# -gt 0 ]; do
  case $1 in
    --simulator) simulator=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    --black-box) black_boxes+=("$2"); shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 3 ]; then
  echo "usage: run.sh [--simulator icarus|verilator] [--timeout SECONDS] [--black-box CELL]... TOP OUT NETLIST..."
  exit 2
fi
top=$1
out=$2
shift 2
netlists=("$@")
bench=tests/scan/scan_shift_tb.sv
clock_gates=tests/scan/asap7_clock_gates.v
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
start=$(date +%s)

fail() {
  echo "scan-shift: FAIL $top: $*"
  exit 1
}

# Check the tools and inputs
tools=("$PYTHON" yosys timeout)
case $simulator in
  icarus) tools+=(iverilog vvp) ;;
  verilator) tools+=(verilator) ;;
  *) fail "unknown simulator $simulator" ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$bench" "$clock_gates" tests/scan/scan_trace.py "${netlists[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# The flow maps to LVT, RVT and SLVT cells. The typical corner gives the same functions as the others.
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    matches=("$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ -f "${matches[0]}" ] || fail "no $group $vt Liberty in $liberty_dir"
    libraries+=("${matches[0]}")
  done
done

mkdir -p "$out" || fail "cannot create $out"
rm -rf "$out"/asap7_cells.v "$out"/cells.log "$out"/trace.* "$out"/black_boxes.v "$out"/scan_*.svh \
  "$out"/build.log "$out"/sim_*.log "$out"/scan.vvp "$out"/verilator
echo "scan-shift: $top from ${netlists[*]}, $simulator, into $out"

# Write cell models from the Liberty functions
# read_liberty turns each cell's function or ff group into logic. opt merges the two registers that it
# builds for a flop with both outputs.
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func -ignore_miss_dir $library; "
done
script+="opt -full; opt_clean -purge; write_verilog -noattr $out/asap7_cells.v"
yosys -q -l "$out/cells.log" -p "$script" > /dev/null 2>&1 || fail "yosys could not write cell models ($out/cells.log)"
for cell in SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_L; do
  grep -q "^module $cell(" "$out/asap7_cells.v" || fail "no model for $cell in $out/asap7_cells.v"
done
echo "scan-shift: $(grep -c '^module' "$out/asap7_cells.v") cell models from ${#libraries[@]} Liberty files"

# Trace the chains
# The trace exits with 1 when every chain reaches its output but something else is wrong, and the shift
# then still runs to show its effect.
trace_args=(--top "$top" --models "$out/asap7_cells.v" --models "$clock_gates" --report "$out/trace.json"
            --stubs "$out/black_boxes.v" --bench-dir "$out")
for netlist in "${netlists[@]}"; do
  trace_args+=(--netlist "$netlist")
done
for cell in "${black_boxes[@]}"; do
  trace_args+=(--black-box "$cell")
done
"$PYTHON" tests/scan/scan_trace.py "${trace_args[@]}" 2>&1 | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
case $trace_status in
  0) ;;
  1) echo "scan-shift: the trace failed, shifting anyway" ;;
  *) fail "chains could not be traced ($out/trace.log)" ;;
esac
for file in scan_chains.svh scan_dut.svh black_boxes.v; do
  [ -f "$out/$file" ] || fail "the trace wrote no $out/$file"
done
sources=("$bench" "${netlists[@]}" "$out/asap7_cells.v" "$clock_gates" "$out/black_boxes.v")

# Build
build_start=$(date +%s)
case $simulator in
  icarus)
    iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/scan.vvp" "${sources[@]}" > "$out/build.log" 2>&1 \
      || { tail -n 20 "$out/build.log"; fail "build error ($out/build.log)"; }
    runs=("vvp -n $out/scan.vvp")
    ;;
  verilator)
    # Two states only, so each run starts from other flop values: zeros, ones and random. A value that
    # is still unknown after the chain has filled then shows as a mismatch in one of them.
    verilator --binary --timing -j 4 --threads 1 -O3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
      --top-module scan_shift_tb -I"$out" --Mdir "$out/verilator" -o scan_sim "${sources[@]}" \
      > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "build error ($out/build.log)"; }
    runs=("$out/verilator/scan_sim +verilator+rand+reset+0" "$out/verilator/scan_sim +verilator+rand+reset+1"
          "$out/verilator/scan_sim +verilator+rand+reset+2 +verilator+seed+11")
    ;;
esac
grep -i '^error\|: error' "$out/build.log" | head -n 5
echo "scan-shift: built in $(( $(date +%s) - build_start )) s"

# Shift
failed=0
for index in "${!runs[@]}"; do
  log=$out/sim_$index.log
  run_start=$(date +%s)
  echo "scan-shift: run $index: ${runs[$index]}"
  timeout "$time_limit" ${runs[$index]} 2>&1 | tee "$log" | grep --line-buffered '^scan:'
  status=${PIPESTATUS[0]}
  echo "scan-shift: run $index took $(( $(date +%s) - run_start )) s"
  if [ "$status" -eq 124 ]; then
    fail "run $index timed out after $time_limit s"
  fi
  [ "$status" -eq 0 ] || fail "the simulator exited with $status ($log)"
  if grep -qi '^error\|^%error\|: error' "$log"; then
    grep -i '^error\|^%error\|: error' "$log" | head -n 5
    fail "simulator error ($log)"
  fi
  if grep -q '^scan: FAIL' "$log"; then
    failed=1
  elif ! grep -qx 'scan: PASS' "$log"; then
    fail "run $index ended without a verdict ($log)"
  fi
done

elapsed=$(( $(date +%s) - start ))
if [ "$trace_status" -ne 0 ] && [ "$failed" -ne 0 ]; then
  fail "trace problems ($out/trace.log) and shift mismatches, ${elapsed} s"
elif [ "$trace_status" -ne 0 ]; then
  fail "trace problems ($out/trace.log), ${elapsed} s"
elif [ "$failed" -ne 0 ]; then
  fail "shift mismatches, ${elapsed} s"
fi
echo "scan-shift: PASS $top in ${elapsed} s"
