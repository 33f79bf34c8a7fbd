#!/bin/bash
# usage: handoff_fault.sh VIEWS OUT REPORT
# the read-back must fail on each of these copies of the views, with the message named
views=$(realpath "$1")
out=$2
report=$3
rm -rf "$out"
mkdir -p "$out"

copy_views() {
    mkdir -p "$1"
    for view in "$views"/*; do
        ln -s "$view" "$1/$(basename "$view")"
    done
}

# the SS model written at FF, under the SS name
copy_views "$out/corner"
rm "$out/corner/ctx_cache_SS.lib"
sed 's/^library (ctx_cache_FF)/library (ctx_cache_SS)/' "$views/ctx_cache_FF.lib" > "$out/corner/ctx_cache_SS.lib"

# an abstract that lost three pins
copy_views "$out/pins"
rm "$out/pins/ctx_cache.lef"
awk '/^  PIN (rsp0_data\[0\]|axi_rready|scan_out\[3\])$/ {skip = 1} !skip {print} skip && /^  END / {skip = 0}' \
    "$views/ctx_cache.lef" > "$out/pins/ctx_cache.lef"

# the TT corner left out
copy_views "$out/missing"
rm "$out/missing/ctx_cache_TT.lib" "$out/missing/ctx_cache_TT.spef"

# a sign-off figure 10 ps away from the netlist's own
copy_views "$out/figure"
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["setup_slack_func_SS_ns"] += 0.010
json.dump(report, open(sys.argv[2], "w"))' "$report" "$out/figure_report.json"

failed=0
expect() {
    local fault=$1 part=$2 against=$3 says=$4
    local run=$out/${fault}_${part//:/_}
    local log=$run.log
    if SIGNOFF_REPORT=$against scripts/handoff_check.sh "$out/$fault" "$run" "$part" > "$log" 2>&1; then
        echo "FAIL $fault: the read-back passed"
        failed=1
    elif grep -q "$says" "$log"; then
        echo "PASS $fault: $(grep -m1 "$says" "$log")"
    else
        echo "FAIL $fault: failed without '$says'"
        tail -3 "$log"
        failed=1
    fi
}

expect corner macro:SS "$report" "the model's nom_voltage"
expect pins macro:TT "$report" "ports of the netlist have no pin"
expect missing macro:TT "$report" "ctx_cache_TT.lib does not exist"
expect missing timing:func:TT "$report" "ctx_cache_TT.spef does not exist"
expect figure timing:func:SS "$out/figure_report.json" "from sign-off's"
exit $failed
