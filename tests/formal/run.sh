#!/usr/bin/env bash
# Proofs of the surviving mutants that no port shows
# Usage: run.sh [OUT [NAME]]
# Each proof compares a module of the RTL with a patched copy in a miter, or holds both to a rule of the
# interface, by induction with yosys-smtbmc and yices, and must end PASS in both its prove and its cover
# task. Each case under tests/cases/formal spoils a proof and must end in a counterexample. Anything else
# fails the run.
set -u -o pipefail

cd "$(dirname "$0")/../.."
out=${1:-build/formal}
only=${2:-}
failed=()

fail() {
  echo "formal: FAIL $*"
  exit 1
}

# check the tools and inputs
for tool in yosys sby yosys-smtbmc yices-smt2 jq patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
yosys -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no read_slang"
mkdir -p "$out" || fail "cannot create $out"

# take the RTL file list of the design that the next proofs read
use_design() {
  local json=$1
  [ -f "$json" ] || fail "$json is missing"
  mapfile -t rtl < <(jq -r '.files[]' "$json") || fail "$json has no file list"
  [ "${#rtl[@]}" -gt 0 ] || fail "$json lists no RTL"
  for file in "${rtl[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
  done
  echo "formal: reading the RTL of $json"
}

# Build one proof in OUT/NAME and run it.
# prove NAME EXPECT MITER DESIGN_PATCH MITER_PATCH DEPTH COVER_DEPTH MODULE...
# The design patch applies to the RTL, and every MODULE that it touches, or that instantiates one that it
# touches, is copied with the prefix mutant_ on its name and on its instances. EXPECT is PASS for a proof,
# which also runs its cover task, and FAIL for a case, which runs the prove task alone.
prove() {
  local name=$1 expect=$2 miter=$3 design_patch=$4 miter_patch=$5 depth=$6 cover_depth=$7
  shift 7
  local modules=("$@")
  [ -z "$only" ] || [ "$only" = "$name" ] || return 0
  local work=$out/$name
  local top
  top=$(basename "$miter" .sv)
  echo "formal: $name: building in $work"
  rm -rf "$work"
  mkdir -p "$work/mutant" || fail "cannot create $work"

  # copy the RTL and the models
  local sources=()
  for file in "${rtl[@]}"; do
    cp "$file" "$work/" || fail "cannot copy $file"
    sources+=("$(basename "$file")")
  done
  cp tests/formal/icg_model.sv tests/formal/memory_models.v tests/formal/clock_toggle.v tests/formal/crossing_models.v \
    "$work/" ||
    fail "cannot copy the proof models"

  # patch and rename the mutant's modules
  local patched
  patched=$(patch -p1 --dry-run < "$design_patch" | sed -n 's/^checking file //p')
  [ -n "$patched" ] || { echo "formal: $name: $design_patch does not apply"; failed+=("$name"); return; }
  for file in $patched; do
    cp "$file" "$work/mutant/" || fail "cannot copy $file"
  done
  (cd "$work/mutant" && patch -s -p2 < "$OLDPWD/$design_patch") ||
    { echo "formal: $name: $design_patch does not apply"; failed+=("$name"); return; }
  local renames=()
  for module in "${modules[@]}"; do
    renames+=(-e "s/^module $module\$/module mutant_$module/" -e "s/^\( *\)$module \(#(\|u_\)/\1mutant_$module \2/")
  done
  for module in "${modules[@]}"; do
    local file
    file=$(grep -l "^module $module\$" "${rtl[@]}")
    [ -n "$file" ] || fail "no file defines $module"
    [ -f "$work/mutant/$(basename "$file")" ] || cp "$file" "$work/mutant/"
  done
  for file in "$work"/mutant/*.sv; do
    sed -i "${renames[@]}" "$file"
    cp "$file" "$work/mutant_$(basename "$file")"
    sources+=("mutant_$(basename "$file")")
  done
  for module in "${modules[@]}"; do
    grep -q "^module mutant_$module\$" "$work"/mutant_*.sv || fail "$name: mutant_$module was not made"
  done
  rm -rf "$work/mutant"

  # take the miter, spoiled by the case's patch if there is one
  cp "$miter" "$work/$top.sv" || fail "cannot copy $miter"
  if [ -n "$miter_patch" ]; then
    (cd "$work" && patch -s "$top.sv" < "$OLDPWD/$miter_patch") ||
      { echo "formal: $name: $miter_patch does not apply"; failed+=("$name"); return; }
  fi

  # Write the job. Both copies start from all zeros, as sign-off's own mutant proofs do, and every input,
  # reset included, is free from the first step on.
  {
    echo "[tasks]"
    echo "prove"
    [ "$expect" = PASS ] && echo "cover"
    echo
    echo "[options]"
    echo "prove: mode prove"
    echo "prove: depth $depth"
    if [ "$expect" = PASS ]; then
      echo "cover: mode cover"
      echo "cover: depth $cover_depth"
    fi
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_verilog -formal clock_toggle.v crossing_models.v memory_models.v"
    echo "read_slang ${sources[*]} icg_model.sv $top.sv --top $top"
    echo "hierarchy -top $top"
    echo "proc"
    echo "flatten"
    echo "setundef -zero -init"
    echo
    echo "[files]"
    for file in "${sources[@]}" icg_model.sv memory_models.v clock_toggle.v crossing_models.v "$top.sv"; do
      echo "$file"
    done
  } > "$work/$name.sby"

  # run both tasks
  echo "formal: $name: running (induction depth $depth, cover depth $cover_depth)"
  (cd "$work" && timeout 3600 sby -f "$name.sby" > sby.log 2>&1)
  local prove_status cover_status
  prove_status=$(awk '{print $1}' "$work/${name}_prove/status" 2>/dev/null)
  cover_status=$(awk '{print $1}' "$work/${name}_cover/status" 2>/dev/null)
  [ -n "$prove_status" ] || prove_status=NONE
  [ -n "$cover_status" ] || cover_status=NONE
  echo "formal: $name: prove $prove_status, cover $cover_status"
  grep -h 'summary: .*\(returned\|successful\|failed assertion\|reached cover\|unreached\)' \
    "$work/${name}_prove/logfile.txt" "$work/${name}_cover/logfile.txt" 2>/dev/null |
    sed -e 's/^SBY [0-9:]* \[[a-z_]*\] summary: */  /' -e "s/^/formal: $name:/" | head -n 12

  # judge against the expectation
  if [ "$expect" = PASS ]; then
    if [ "$prove_status" = PASS ] && [ "$cover_status" = PASS ]; then
      echo "formal: $name: PROVEN"
    else
      echo "formal: $name: NOT PROVEN ($work/sby.log)"
      failed+=("$name")
    fi
  else
    if [ "$prove_status" = FAIL ] && grep -q 'BMC failed\|Assert failed' "$work/${name}_prove/logfile.txt"; then
      echo "formal: $name: counterexample found, as this case expects"
    else
      echo "formal: $name: no counterexample, although this case expects one ($work/sby.log)"
      failed+=("$name")
    fi
  fi
}

# the bank's surviving mutants
use_design designs/btb_bank.json
prove way_priority PASS tests/formal/way_priority_miter.sv tests/formal/mutants/way_priority.patch "" 12 16 \
  btb_bank_lookup
prove entry_clock PASS tests/formal/entry_clock_miter.sv tests/formal/mutants/entry_clock.patch "" 8 60 \
  btb_bank_queue btb_bank

# bad inputs
prove case_wrong_invariant FAIL tests/formal/way_priority_miter.sv tests/formal/mutants/way_priority.patch \
  tests/cases/formal/wrong_invariant.patch 12 - btb_bank_lookup
prove case_demote_clock FAIL tests/formal/entry_clock_miter.sv tests/cases/formal/demote_clock.patch "" 8 - \
  btb_bank_queue btb_bank

# the top's surviving mutant that no port shows
use_design design.json
prove coalesce_age PASS tests/formal/coalesce_age_miter.sv tests/formal/mutants/coalesce_age.patch "" 8 40 \
  btb_coalesce

# bad input of the top's proof
prove case_coalesce_age_bit1 FAIL tests/formal/coalesce_age_miter.sv tests/cases/formal/coalesce_age_bit1.patch "" \
  8 - btb_coalesce

# the top's surviving mutant that the interface allows, held with the design to the counter read rule
prove counter_copy PASS tests/formal/counter_copy_rule.sv tests/formal/mutants/counter_copy.patch "" 40 60 btb_apb

# bad input of the counter read rule
prove case_counter_copy_release FAIL tests/formal/counter_copy_rule.sv tests/cases/formal/counter_copy_release.patch \
  tests/cases/formal/counter_copy_rule_only.patch 60 - btb_apb

if [ "${#failed[@]}" -gt 0 ]; then
  echo "formal: FAIL ${failed[*]}"
  exit 1
fi
echo "formal: every proof proven and every case refuted"
