#!/bin/bash
# shifts a random pattern through every chain of the final netlist with scan_en high
# to see it fail, give a scratch copy with one SI pin cut: sim/run_scan_shift.sh build/sim/cut.v
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/rate_est/6_final.v}
chains=${SCAN_CHAINS:-$root/build/rate_est/5_scan_chains.rpt}
work=${BUILD_DIR:-$root/build/sim/scan_shift}
mkdir -p "$work"

bash "$root/sim/liberty_cells.sh" "$work"

# chain lengths from the stitch report; each scan flop inverts, so a chain inverts when its length is odd
plusargs=$(awk 'NR > 1 { printf "+length%d=%d ", $1, $2 }' "$chains")
count=$(awk 'NR > 1' "$chains" | wc -l)
if [ "$count" -ne 8 ]; then
  echo "SCAN SHIFT FAIL: $count chains in $chains"
  exit 1
fi

verilator --binary --timing -j "${NUM_THREADS:-8}" -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  --Mdir "$work/obj" -o scan_shift \
  "$work/cells.v" "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
  "$root/tb/models/fakeram7_256x32.sv" "$root/tb/models/fakeram7_128x64.sv" \
  "$netlist" "$root/sim/scan_shift_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/scan_shift" $plusargs | tee "$work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log"
