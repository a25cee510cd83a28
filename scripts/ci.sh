#!/usr/bin/env bash
# ==============================================================================
# ci.sh: the project's test command, step by step
# ==============================================================================
set -uo pipefail

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Each step appends its verdict to its group's result file, so that groups
# running side by side can be summed at the end.
step() {
    local group=$1
    local name=$2
    shift 2
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        echo "=== $name passed in $((SECONDS - start)) s"
        echo "pass	$name" >>"$logs/$group.result"
    else
        echo "=== $name FAILED in $((SECONDS - start)) s"
        echo "FAIL	$name" >>"$logs/$group.result"
        return 1
    fi
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Thread counts are pinned: 8 for the flow (the count of make signoff, so that
# the placed database is the one that sign-off builds), 6 for the function
# checks and one for the unit benches.
function_checks() {
    step function "test cases equal their generator" \
        bash -c 'python3 tests/gen_cases.py >/dev/null && git diff --exit-code --stat -- tests/cases'
    step function "lock, design, bench, coverage and mutants" \
        make --no-print-directory function NUM_CORES=6
}

unit_benches() {
    step unit "unit benches" make --no-print-directory unit || return 1
    step unit "clock gate open shares on the bench" make --no-print-directory gate-activity
}

flow_to_placement() {
    step flow "synthesis to placement" make --no-print-directory place NUM_CORES=8 || return 1
    step flow "floorplan and scan targets" make --no-print-directory check-floorplan NUM_CORES=8
    step flow "early sign-off on the placed database" make --no-print-directory early NUM_CORES=8
}

# ------------------------------------------------------------------------------
# Side by side
# ------------------------------------------------------------------------------

start=$SECONDS
pids=()
for group in function unit flow; do
    case $group in
        function) function_checks >"$logs/function.log" 2>&1 & ;;
        unit)     unit_benches >"$logs/unit.log" 2>&1 & ;;
        flow)     flow_to_placement >"$logs/flow.log" 2>&1 & ;;
    esac
    pids+=($!)
done
wait "${pids[@]}"

# ------------------------------------------------------------------------------
# Logs and summary
# ------------------------------------------------------------------------------

for group in function unit flow; do
    echo "############ $group"
    cat "$logs/$group.log"
done

# Every step call of this script is expected once, so a group whose shell
# died before a step wrote its verdict still shows that step as not run.
mapfile -t expected < <(sed -n 's/^ *step [a-z]* "\([^"]*\)".*/\1/p' "$0")
passed=0
failed=0
for group in function unit flow; do
    [ -f "$logs/$group.result" ] || continue
    while IFS=$'\t' read -r verdict name; do
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "failed: $name"
        fi
    done <"$logs/$group.result"
done

# A step that never ran counts as failed
[ "${#expected[@]}" -gt 0 ] || { echo "no steps found in $0"; failed=$((failed + 1)); }
for name in "${expected[@]}"; do
    if ! cut -f2 "$logs"/*.result 2>/dev/null | grep -qxF "$name"; then
        echo "not run: $name"
        failed=$((failed + 1))
    fi
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
