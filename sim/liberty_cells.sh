#!/bin/bash
# writes the standard cells as Verilog from the kit's Liberty functions to DIR/cells.v: sim/liberty_cells.sh DIR
# the ICG has no function there and takes the bench's model
set -euo pipefail

work=$1
mkdir -p "$work/lib"

library=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    zcat "$library/asap7sc7p5t_$name.lib.gz" > "$work/lib/$name.lib"
    reads+="read_liberty -ignore_miss_func $work/lib/$name.lib; "
  done
  reads+="read_liberty -ignore_miss_func $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; "
done
TMPDIR=/tmp yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 || { tail -20 "$work/cells.log"; exit 1; }
