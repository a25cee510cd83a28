#!/usr/bin/env bash
# ============================================================================
# run.sh: equalizer unit bench at every lane count
# ============================================================================
# The bench runs on the model's vectors and must pass, then on vectors with
# one expected value of burst 17 altered and must fail.

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/eq/unit"
lanes="3 4 5 6 7 8"
mkdir -p "$work"
cd "$root" || exit 1

status=0
rm -f "$work"/lanes*.log "$work"/corrupted*.log

# Model vectors: build and run through the bench's Makefile
if ! make --no-print-directory -k -C tests/unit/equalizer LANES="$lanes" > "$work/make.log" 2>&1; then
  echo "FAIL equalizer bench (see $work/make.log)"
  status=1
fi

python3 tests/unit/equalizer/gen_vectors.py "$work/corrupted.hex" --corrupt 17 > /dev/null || exit 1

for count in $lanes; do
  log="$work/lanes$count.log"
  bad="$work/corrupted$count.log"
  "$work/lanes$count/Vequalizer_tb" "+vectors=$work/corrupted.hex" > "$bad" 2>&1 || true
  if [ -f "$log" ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log" && grep -q "^BENCH FAIL" "$bad"; then
    echo "PASS equalizer_tb lanes $count ($(grep '^lanes' "$log" | cut -d' ' -f3-)); fails on corrupted vectors"
  else
    echo "FAIL equalizer_tb lanes $count (see $log and $bad)"
    status=1
  fi
done
exit $status
