#!/usr/bin/env bash
# Bad inputs for scripts/signoff_tables.py
# btb_bank.json and btb_top.json here are small reports written for this test in the form of signoff's
# report.json. The intact pair must give every table. Each case then spoils a copy in one way, and the
# script must stop with the case's message and write no table.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/signoff_tables
work=${SIGNOFF_TABLES_WORK:-build/signoff_tables_cases}
rm -rf "$work"
mkdir -p "$work"
status=0

run_case() {
  local name=$1 expected=$2 spoil=$3
  local dir=$work/$name
  mkdir -p "$dir"
  cp "$cases/btb_bank.json" "$cases/btb_top.json" "$dir"
  (cd "$dir" && python3 -c "$spoil") || { echo "case: FAIL $name could not be set up"; status=1; return; }
  if python3 scripts/signoff_tables.py "$dir/btb_bank.json" "$dir/btb_top.json" "case $name" "$dir/out.inc" \
       > "$dir/log" 2>&1; then
    echo "case: FAIL $name gave tables"
    status=1
  elif [ -e "$dir/out.inc" ]; then
    echo "case: FAIL $name left a table file"
    status=1
  elif grep -q "$expected" "$dir/log"; then
    echo "case: pass $name: $(grep ERROR "$dir/log")"
  else
    echo "case: FAIL $name failed without '$expected': $(cat "$dir/log")"
    status=1
  fi
}

if python3 scripts/signoff_tables.py $cases/btb_bank.json $cases/btb_top.json "intact reports" "$work/intact.inc" \
     > "$work/intact.log" 2>&1 && grep -q "table-end: figures" "$work/intact.inc"; then
  echo "case: pass intact reports give every table"
else
  echo "case: FAIL intact reports: $(cat "$work/intact.log")"
  status=1
fi
edit='import json,sys; d=json.load(open("F")); EXPR; json.dump(d,open("F","w"))'
spoil() { local file=$1 expr=$2; local s=${edit//F/$file}; echo "${s//EXPR/$expr}"; }
run_case missing_report "cannot read" "import os; os.remove('btb_top.json')"
run_case truncated "cannot read" "open('btb_bank.json','w').write('{\"verdict\": ')"
run_case no_verdict "no 'verdict'" "$(spoil btb_bank.json 'del d["verdict"]')"
run_case partial "a partial run" "$(spoil btb_top.json 'd["verdict"]="PARTIAL"; d["not_run"]=["drc"]')"
run_case swapped "expected 'btb_bank'" "$(spoil btb_bank.json 'd["name"]="btb_top"')"
run_case no_status "has no status" "$(spoil btb_top.json 'del d["checks"]["slack"]["status"]')"
run_case missing_figure "neither report gives the figure 'hold_slack_ns'" \
  "$(spoil btb_bank.json 'del d["figures"]["hold_slack_ns"]'); $(spoil btb_top.json 'del d["figures"]["hold_slack_ns"]')"
run_case text_figure "is not a number" "$(spoil btb_top.json 'd["figures"]["power_mw"]="n/a"')"
run_case conflict "in the report and" "$(spoil btb_bank.json 'd["checks"]["slack"]["figures"]={"setup_slack_ns": {"value": 0.05}}')"
exit $status
