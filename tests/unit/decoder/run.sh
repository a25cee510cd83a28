#!/usr/bin/env bash
# ============================================================================
# run.sh: decoder unit benches and coding model checks
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/coding/unit"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$work"
cd "$root"

# ----------------------------------------------------------------------------
# Model checks and vectors
# ----------------------------------------------------------------------------

python3 tests/unit/decoder/check_coding_model.py
python3 tests/unit/decoder/make_vectors.py "$work/gmsk_address.hex" "$work/stealing.hex"
python3 tests/unit/decoder/make_vectors.py "$work/gmsk_address_bad.hex" "$work/stealing_bad.hex" --corrupt 300
python3 tests/unit/decoder/make_block_cases.py "$work/block_cases.txt"
python3 tests/unit/decoder/make_block_cases.py "$work/block_cases_bad.txt" --corrupt 40

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

build() {
  local bench=$1
  shift
  verilator --binary --timing -Wno-fatal -j 4 --Mdir "$work/$bench" --top-module "${bench}_tb" \
    "$@" "tests/unit/decoder/${bench}_tb.sv" -o bench > "$work/$bench.build.log" 2>&1
}

status=0

# run NAME EXPECT ARGUMENTS: EXPECT is PASS, or FAIL for a run on a bad expected value
run() {
  local bench=$1
  local expect=$2
  local log="$work/$bench.$3.log"
  shift 3
  "$work/$bench/bench" "$@" > "$log" 2>&1 || true
  grep -E "^(CYCLES|BENCH|checked|block decoder)" "$log" || true
  if ! grep -q "^BENCH $expect" "$log"; then
    echo "run.sh: $bench $* did not end in BENCH $expect"
    status=1
  fi
}

build gmsk_address rtl/block_decoder_gmsk_address.sv
build stealing rtl/block_decoder_stealing.sv
decoder=(rtl/block_decoder*.sv rtl/viterbi_acs.sv rtl/viterbi_traceback.sv rtl/block_check.sv
  rtl/out_stream.sv rtl/clock_gate.sv -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v")
build block_decoder "${decoder[@]}"

# Power-up build: registers without reset start at a value drawn from the
# run's seed
verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --Mdir "$work/block_decoder_power_up" \
  --top-module block_decoder_tb "${decoder[@]}" tests/unit/decoder/block_decoder_tb.sv -o bench \
  > "$work/block_decoder_power_up.build.log" 2>&1

run gmsk_address PASS good "+vectors=$work/gmsk_address.hex"
run gmsk_address FAIL bad "+vectors=$work/gmsk_address_bad.hex"
run stealing PASS good "+vectors=$work/stealing.hex"
run stealing FAIL bad "+vectors=$work/stealing_bad.hex"

# One block at a time for the cycle figures, then back to back with writer
# conflicts and output stalls, and with core resets in mid-batch
run block_decoder PASS single "+cases=$work/block_cases.txt" +single
run block_decoder PASS conflicts "+cases=$work/block_cases.txt" +busy=20 +stall=30
run block_decoder PASS heavy "+cases=$work/block_cases.txt" +busy=60 +stall=60
run block_decoder PASS resets "+cases=$work/block_cases.txt" +reset=3 +busy=5 +stall=10
run block_decoder FAIL bad "+cases=$work/block_cases_bad.txt"

# Whole case file from 24 fixed power-up states
power_up_failed=0
for seed in $(seq 1 24); do
  log="$work/block_decoder_power_up.$seed.log"
  "$work/block_decoder_power_up/bench" "+cases=$work/block_cases.txt" +verilator+rand+reset+2 \
    "+verilator+seed+$seed" > "$log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$log"; then
    echo "run.sh: block_decoder power-up seed $seed did not end in BENCH PASS"
    grep -m 2 -E "Assertion failed|^BENCH" "$log" || true
    power_up_failed=$((power_up_failed + 1))
    status=1
  fi
done
echo "block decoder power-up: 24 seeds, $power_up_failed failed"

exit $status
