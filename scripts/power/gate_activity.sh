#!/usr/bin/env bash
# ============================================================================
# gate_activity.sh: open share of every clock gate in a bench run's window
# ============================================================================
# Builds the testbench on the RTL with a counter bound into every clock gate,
# runs one bench run to read its window marks, runs it again with the window,
# and writes one line per gate: instance, core edges, gated edges, share.
#   bash scripts/power/gate_activity.sh [test] [from] [to] [out]
# from and to are the names of FIGURE lines that the run prints, or times in
# ns.
set -euo pipefail

test=${1:-workload}
from_figure=${2:-sustained_from_ns}
to_figure=${3:-sustained_to_ns}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/power/gate_activity
out=${4:-$work/$test.tsv}
cd "$root"
mkdir -p "$work"

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

if [ ! -x "$work/obj/bench" ] || [ -n "$(find rtl tb scripts/power -newer "$work/obj/bench" -name '*.sv' | head -1)" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
    -j 4 --Mdir "$work/obj" --top-module bdec_tb -o bench $rtl tb/bdec_tb.sv scripts/power/gate_counter.sv \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/build.log" 2>&1 \
    || { echo "gate_activity: the bench did not build, see $work/build.log"; exit 1; }
fi

"$work/obj/bench" "+test=$test" "+period_ns=$period" > "$work/$test.marks.log" 2>&1 || true
grep -q "^BENCH PASS" "$work/$test.marks.log" || { echo "gate_activity: run $test did not pass"; exit 1; }
mark() {
  if [[ $1 =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "$1"
  else
    awk -v f="$1" '$1 == "FIGURE" && $2 == f {print $3}' "$work/$test.marks.log"
  fi
}
from=$(mark "$from_figure")
to=$(mark "$to_figure")
if [ -z "$from" ] || [ -z "$to" ]; then
  echo "gate_activity: run $test printed no figure $from_figure or $to_figure"
  exit 1
fi

"$work/obj/bench" "+test=$test" "+period_ns=$period" "+window_from_ns=$from" "+window_to_ns=$to" > "$work/$test.log" 2>&1 || true
grep -q "^BENCH PASS" "$work/$test.log" || { echo "gate_activity: run $test did not pass with the counters"; exit 1; }
python3 - "$work/$test.log" "$out" "$from" "$to" <<'PY'
import sys
log, out, start, end = sys.argv[1:5]
rows = []
for line in open(log):
    fields = line.split()
    if len(fields) == 4 and fields[0] == "GATE":
        path = fields[1].replace("bdec_tb.dut.", "").replace(".u_gate_counter", "")
        clock, gated = int(fields[2]), int(fields[3])
        rows.append((path, clock, gated))
if not rows:
    sys.exit("gate_activity: no gate counts in " + log)
with open(out, "w") as table:
    table.write(f"# window {start} to {end} ns\n")
    table.write("gate\tclock_edges\tgated_edges\tshare\n")
    for path, clock, gated in sorted(rows):
        share = gated / clock if clock else 0.0
        table.write(f"{path}\t{clock}\t{gated}\t{share:.4f}\n")
print(f"gate_activity: {len(rows)} gates, window {start} to {end} ns, {out}")
PY
