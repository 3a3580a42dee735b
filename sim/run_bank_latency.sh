#!/bin/bash
# simulates the RTL, or the netlist given first: sim/run_bank_latency.sh build/rate_est/6_final.v
# to see it fail, give a bound below the pipeline depth (+limit=3, after the netlist if any), or a
# scratch copy of the netlist with one SRAM read data bit tied low
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

netlist=""
if [ $# -gt 0 ] && [ "${1:0:1}" != "+" ]; then
  netlist=$1
  shift
fi

if [ -z "$netlist" ]; then
  work=${BUILD_DIR:-$root/build/sim/bank_latency}
  mkdir -p "$work"
  sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root")
  defines=""
else
  if [ ! -f "$netlist" ]; then
    echo "BANK LATENCY FAIL: no netlist $netlist"
    exit 1
  fi
  work=${BUILD_DIR:-$root/build/sim/bank_latency_$(basename "$netlist" .v)}
  mkdir -p "$work"
  bash "$root/sim/liberty_cells.sh" "$work"
  sources="$work/cells.v $netlist"
  defines="+define+NETLIST +incdir+$work"

  # probe flops, found by the register name that synthesis gives them; each flop has only QN
  {
    for bit in 0 1 2 3 4 5 6 7; do
      echo "walker_enable[$bit] u_walker.rd_en[$bit]"
      for field in 0 1 2; do
        echo "walker_column_group[$((bit * 3 + field))] u_walker.rd_addr[$((bit * 8 + 5 + field))]"
      done
      echo "lane_valid[$bit] u_crossbar.ln_valid[$bit]"
    done
    echo "walker_half u_walker.rd_half"
    echo "walker_lane[0] u_walker.rd_row[0]"
    echo "walker_lane[1] u_walker.rd_addr[0]"
    echo "walker_lane[2] u_walker.rd_addr[1]"
    for field in 0 1 2; do
      echo "walker_segment[$field] u_walker.rd_addr[$((2 + field))]"
    done
    for bit in $(seq 0 71); do
      echo "lane_pixel[$bit] u_crossbar.ln_pix[$bit]"
    done
  } > "$work/probes.txt"

  awk 'NR == FNR { probe[$2] = $1; next }
       $3 ~ /^\(\./ { name = substr($2, 2); sub(/\$.*/, "", name); if (name in probe) { print "assign " probe[name] " = ~dut." $2 " .QN;"; delete probe[name] } }
       END { for (name in probe) { print "BANK LATENCY FAIL: no flop of " name " in the netlist" > "/dev/stderr"; missing = 1 } exit missing }' \
    "$work/probes.txt" "$netlist" > "$work/bank_latency_probes.svh"
  echo "bank access on $netlist"
fi

verilator --binary --timing -j "${NUM_THREADS:-8}" -Wno-fatal -Wno-lint -Wno-style --top-module bank_latency_tb \
  --Mdir "$work/obj" -o bank_latency $defines \
  "$root"/tb/models/fakeram7_256x32.sv "$root"/tb/models/fakeram7_128x64.sv "$root"/tb/models/ICGx1_ASAP7_75t_L.v \
  $sources "$root/sim/bank_latency_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/bank_latency" "$@" | tee "$work/run.log"
grep -q "^BANK LATENCY PASS" "$work/run.log"
