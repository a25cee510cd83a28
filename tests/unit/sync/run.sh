#!/usr/bin/env bash
# ============================================================================
# run.sh: level and reset synchronizer unit benches
# ============================================================================
# SYNC_2FF_RTL and RESET_SYNC_RTL replace the module files, so that a bench
# can be shown to fail on a changed copy kept outside the repository.

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
sync_2ff=$(realpath -m "${SYNC_2FF_RTL:-$root/rtl/sync_2ff.sv}")
reset_sync=$(realpath -m "${RESET_SYNC_RTL:-$root/rtl/reset_sync.sv}")
work="$root/build/sync/unit"
mkdir -p "$work"
cd "$root" || exit 1

status=0

run_bench() {
  local bench=$1
  local source=$2
  local log="$work/$bench.log"
  rm -rf "${work:?}/$bench" "$log"

  if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint --timescale 1ns/1ps \
      --top-module "$bench" --Mdir "$work/$bench" -o bench \
      "$source" "tests/unit/sync/$bench.sv" > "$work/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build failed on ${source#"$root"/} (see $work/$bench.build.log)"
    status=1
    return
  fi

  "$work/$bench/bench" > "$log" 2>&1
  grep '^BENCH FAIL' "$log"
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $bench on ${source#"$root"/} ($(grep '^checked' "$log"))"
  else
    echo "FAIL $bench on ${source#"$root"/} (see $log)"
    status=1
  fi
}

run_bench sync_2ff_tb "$sync_2ff"
run_bench reset_sync_tb "$reset_sync"
exit $status
