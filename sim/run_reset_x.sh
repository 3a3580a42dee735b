#!/bin/bash
# to see it fail, copy rtl/ and design.json to a scratch root, delete "ready_q <= 1'b0;" in its skid_buffer,
# and run RTL_ROOT=<scratch root> sim/run_reset_x.sh: the input readys stay X until edge 8 and the run exits with 1
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=${RTL_ROOT:-$root}
work=${BUILD_DIR:-$root/build/sim/reset_x}
mkdir -p "$work"

rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$rtl_root")

iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" \
  "$root"/tb/models/fakeram7_256x32.sv "$root"/tb/models/fakeram7_128x64.sv "$root"/tb/models/ICGx1_ASAP7_75t_L.v \
  $rtl "$root/sim/reset_x_tb.sv" > "$work/build.log" 2>&1 || { grep -v "sorry: constant selects" "$work/build.log" | tail -20; exit 1; }

vvp -n "$work/reset_x.vvp" | tee "$work/run.log"
grep -q "^RESET X PASS" "$work/run.log"
