#!/usr/bin/env bash
# ==============================================================================
# signoff.sh: the sign-off command and the project's own checks
# ==============================================================================
set -uo pipefail

threads=${NUM_CORES:-8}
config=signoff/bdec.toml
out=build/signoff/bdec
final=build/flow/6_final.odb

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Whole sign-off run; SIGNOFF OPEN still counts as a miss here. RECORD=1
# renews runs/signoff.csv, which is then committed. RELEASE=1 applies the
# release bars, under which any open item fails, in a run of its own.
record=${RECORD:+--record}
release=${RELEASE:+--release}
if [ -n "$record" ] && [ -n "$release" ]; then
    echo "signoff: the release bars compare with the record, so RELEASE=1 runs after a RECORD=1 run"
    exit 1
fi
# The strict antenna deck and the second peak workload need only the final
# layout, so they run beside the sign-off run with threads of their own, and
# their results are collected after it. The sign-off run keeps every thread,
# since its checks leave cores idle for long stretches.
side_threads=$(( threads / 3 > 2 ? threads / 3 : 2 ))
main_threads=$threads
mkdir -p build/signoff_steps
side() {
    local name=$1
    shift
    ( start=$SECONDS
      if "$@"; then echo "=== $name passed in $((SECONDS - start)) s"
      else echo "=== $name FAILED in $((SECONDS - start)) s"; fi ) > "build/signoff_steps/$name.log" 2>&1 &
    side_pids+=("$!")
    side_names+=("$name")
}
side_pids=()
side_names=()

side "strict antenna deck" make --no-print-directory antenna-strict ANTENNA_GDS=build/flow/6_final.gds ANTENNA_THREADS=$side_threads

# The second peak workload, sustained MCS-9 on four carriers
workload=build/signoff/bdec-workload
side "power and drop, sustained workload" signoff run $config -j $side_threads --only power,ir --out $workload \
    -D power_run=test=workload -D power_mode=func -D power_from=sustained_from_ns -D power_to=sustained_to_ns

# The sustained workload's no-burst stretch, from the end of its window to
# the last time before the bench's closing reset (signoff/bdec_idle.toml)
idle=build/signoff/bdec-idle
side "power, no-burst stretch" signoff run signoff/bdec_idle.toml -j $side_threads --only power --out $idle

step "signoff" bash -c "signoff run $config -j $main_threads --out $out $record $release | tee build/signoff.log; grep -q '^SIGNOFF PASS' build/signoff.log"

# Own checks on the final layout and netlist
step "flow timing finds every parasitic net" bash -c '
    logs="build/flow/logs/6_4_eco.log build/flow/logs/6_5_eco.log build/flow/logs/6_6_eco.log build/flow/logs/6_final.log"
    for log in $logs; do [ -s "$log" ] || { echo "missing $log"; exit 1; }; done
    count=$(cat $logs | grep -c -E "STA-(1648|1650)")
    echo "STA-1648 and STA-1650 warnings in the ECO and final logs: $count"
    [ "$count" -eq 0 ]'
# The signed-off database is checked as it stands. In run 56 a flow script
# newer than the ECO databases made this step build the rounds again.
step "floorplan and scan targets" env CHECK_DATABASE=$final make --no-print-directory -o $final check-floorplan
step "scan shift" make --no-print-directory scan-sim SCAN_NETLIST=$out/layout/final.v
step "four-state reset" make --no-print-directory xcheck XCHECK_NETLISTS="build/flow/1_synth.v $out/layout/final.v"
step "grid drop and current density, memory BIST" python3 scripts/grid_check.py --signoff $out
# Clock nets that no ECO round edited keep their wires from detailed routing
# to the final stage.
step "clock wires of unedited nets" make --no-print-directory clock-wires

# Steps that ran beside the sign-off run
for index in "${!side_pids[@]}"; do
    name=${side_names[$index]}
    wait "${side_pids[$index]}"
    cat "build/signoff_steps/$name.log"
    if grep -q "^=== $name passed" "build/signoff_steps/$name.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
step "grid drop and current density, sustained workload" python3 scripts/grid_check.py --signoff $workload

# Summary
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
