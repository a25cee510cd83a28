#!/usr/bin/env bash
# ============================================================================
# run.sh: port bench of bdec for resets and decisions
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/top/unit"
jobs=3
mkdir -p "$work"
cd "$root" || exit 1

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
lanes="3 4 8"
seeds=$(seq 1 48)

# ----------------------------------------------------------------------------
# Stimulus and builds
# ----------------------------------------------------------------------------

rm -rf "$work/cases" "$work/logs"
mkdir -p "$work/logs"
python3 tests/unit/top/make_port_cases.py "$work/cases" || { echo "FAIL port bench stimulus"; exit 1; }

for count in $lanes; do
  verilator --binary --timing --assert --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps -j $jobs \
    --Mdir "$work/lanes$count" --top-module bdec_port_tb -GEQ_LANES=$count \
    rtl/*.sv tests/unit/top/bdec_port_tb.sv $models -o bench > "$work/lanes$count.build.log" 2>&1 \
    || { echo "FAIL port bench build at $count lanes (see $work/lanes$count.build.log)"; exit 1; }
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One line per run: log name, lane count, test and plusargs.
runs=()
for count in $lanes; do
  runs+=("fe_reset_record_lanes$count $count fe_reset_record")
done
runs+=("false_cs4_lanes3 3 false_cs4")
for seed in $seeds; do
  runs+=("power_up_seed$seed 3 power_up +verilator+rand+reset+2 +verilator+seed+$seed")
done

simulate() {
  local name=$1 count=$2 test=$3
  shift 3
  timeout 600 "$work/lanes$count/bench" "+stimulus=$work/cases/$test/stimulus.hex" "$@" \
    > "$work/logs/$name.log" 2>&1
  echo "exit $?" >> "$work/logs/$name.log"
}
export -f simulate
export work

start=$SECONDS
printf '%s\n' "${runs[@]}" | xargs -P $jobs -I {} bash -c 'simulate {}'
echo "simulation $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

status=0
verdict() {
  local test=$1
  shift
  local failed=0 total=0 name
  for name in "$@"; do
    total=$((total + 1))
    if ! python3 tests/unit/top/check_records.py "$work/cases/$test/expected.json" "$work/logs/$name.log" "$name" \
         > "$work/logs/$name.check"; then
      failed=$((failed + 1))
    fi
    grep -v "^PASS" "$work/logs/$name.check" | head -n 40
  done
  if [ "$failed" -eq 0 ]; then
    echo "PASS $test ($total runs)"
  else
    echo "FAIL $test ($failed of $total runs failed, logs in $work/logs)"
    status=1
  fi
}

for count in $lanes; do
  grep "^MEASURE [0-9]* [12] " "$work/logs/fe_reset_record_lanes$count.log" \
    | awk -v lanes="$count" '{ print "lanes " lanes ": header " $4 " left " $5 " cycles after its timeslot-end word" }'
done
verdict fe_reset_record $(for count in $lanes; do echo "fe_reset_record_lanes$count"; done)
verdict false_cs4 false_cs4_lanes3
verdict power_up $(for seed in $seeds; do echo "power_up_seed$seed"; done)
exit $status
