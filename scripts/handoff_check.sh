#!/bin/bash
# usage: handoff_check.sh VIEWS OUT PART..., where a part is gds, macro:CORNER or timing:MODE:CORNER
views=$1
out=$2
shift 2
mkdir -p "$out"
openroad="openroad -no_init -no_splash -exit"

failed=()
for part in "$@"; do
    IFS=: read -r kind first second <<< "$part"
    log=$out/${part//:/_}.log
    start=$(date +%s)
    case $kind in
        gds)
            $PYTHON_EXE scripts/handoff_gds.py "$views/ctx_cache.gds" "$views/ctx_cache.lef" \
                "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" ctx_cache > "$log" 2>&1;;
        macro)
            HANDOFF_DIR=$views HANDOFF_CORNER=$first $openroad scripts/handoff_macro.tcl > "$log" 2>&1;;
        timing)
            HANDOFF_DIR=$views HANDOFF_MODE=$first HANDOFF_CORNER=$second $openroad scripts/handoff_timing.tcl > "$log" 2>&1;;
        *)
            echo "handoff-check: unknown part $part"
            exit 1;;
    esac
    status=$?
    grep -E "^(PASS|FAIL|FIGURE)" "$log"

    # a part that ends without its own PASS line, a crash included, has failed
    if [ $status -ne 0 ] || ! tail -1 "$log" | grep -q "^PASS handoff_"; then
        failed+=("$part")
        tail -1 "$log" | grep -q "^FAIL" || tail -3 "$log"
    fi
    echo "$part: $(( $(date +%s) - start )) s"
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "handoff-check: failed: ${failed[*]}"
    exit 1
fi
echo "handoff-check: every part passed"
