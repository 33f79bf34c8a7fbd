#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
command -v iverilog >/dev/null
command -v vvp >/dev/null

out=build/ownchecks/four_state
tag_model=tb/models/fakeram7_256x34.v

# the fault run gives the tag macros a model that ORs each write into words that start unknown
if [[ ${1:-} == --fault ]]; then
  out=build/ownchecks/four_state_fault
  tag_model=tests/cases/four_state_fault.v
fi
mkdir -p "$out"
status=0
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# icarus widens the sensitivity of always_comb blocks with constant part selects and says so once
# for each, which changes no result
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  tb/models/fakeram_256x128.v "$tag_model" tb/models/ICGx1_ASAP7_75t_L.v "${rtl[@]}" \
  tests/four_state/four_state_tb.sv > "$out/compile.log" 2>&1 || status=$?
grep -v "sorry: constant selects in always_\* processes" "$out/compile.log" || true
if [[ $status -ne 0 ]]; then
  echo "FAIL four_state: iverilog exit status $status, log in $out/compile.log"
  exit 1
fi

timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || status=$?
grep -E "^(FAIL|PASS|FIGURE)|^four_state: [0-9]+ requests" "$out/run.log" || true
if [[ $status -ne 0 ]] || ! grep -q "^PASS four_state$" "$out/run.log"; then
  echo "FAIL four_state: vvp exit status $status, log in $out/run.log"
  exit 1
fi
