#!/bin/sh
# ============================================================================
# run.sh: build and run the burst-path unit testbenches
# ============================================================================
# Every bench runs on the model's vectors and must pass, then on vectors with
# one corrupted expected value and must fail.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/burst/unit
cd "$root" || exit 1
mkdir -p "$build"

python3 tests/unit/burst/gen_vectors.py "$build/vectors" || exit 1
python3 tests/unit/burst/gen_vectors.py "$build/corrupted" --corrupt || exit 1

status=0

build_bench() {
  name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal --top-module "$name" -Mdir "$build/$name" \
    "tests/unit/burst/$name.sv" "$@" > "$build/$name.build.log" 2>&1
}

run_bench() {
  name=$1
  "$build/$name/V$name" "+vectors=$build/vectors" > "$build/$name.log" 2>&1
  good=$(tail -n 20 "$build/$name.log" | grep -c "^BENCH PASS")
  "$build/$name/V$name" "+vectors=$build/corrupted" > "$build/$name.corrupted.log" 2>&1
  bad=$(grep -c "^BENCH FAIL" "$build/$name.corrupted.log")
  if [ "$good" -eq 1 ] && [ "$bad" -ge 1 ]; then
    echo "PASS $name ($(grep -v '^BENCH\|^-' "$build/$name.log" | tail -n 1)); fails on corrupted vectors"
  else
    echo "FAIL $name (model vectors pass: $good, corrupted vectors fail: $bad)"
    status=1
  fi
}

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
gate="rtl/clock_gate.sv -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v"
build_bench derotator_tb rtl/derotator.sv $gate || { echo "FAIL derotator_tb build"; exit 1; }
build_bench blind_detector_tb rtl/blind_detector.sv rtl/derotator.sv $gate || { echo "FAIL blind_detector_tb build"; exit 1; }
build_bench burst_path_tb rtl/burst_reader.sv rtl/blind_detector.sv rtl/softbit_writer.sv rtl/derotator.sv $gate \
  || { echo "FAIL burst_path_tb build"; exit 1; }

run_bench derotator_tb
run_bench blind_detector_tb
run_bench burst_path_tb
exit $status
