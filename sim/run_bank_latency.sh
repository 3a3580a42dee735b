#!/bin/bash
# to see it fail, give a bound below the pipeline depth: sim/run_bank_latency.sh +limit=3
# the measured 5 edges then exceed it, so the run prints BANK LATENCY FAIL and exits with 1
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/sim/bank_latency}
mkdir -p "$work"

rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bank_latency_tb \
  --Mdir "$work/obj" -o bank_latency \
  "$root"/tb/models/fakeram7_256x32.sv "$root"/tb/models/fakeram7_128x64.sv "$root"/tb/models/ICGx1_ASAP7_75t_L.v \
  $rtl "$root/sim/bank_latency_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/bank_latency" "$@" | tee "$work/run.log"
grep -q "^BANK LATENCY PASS" "$work/run.log"
