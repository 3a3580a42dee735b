include = "signoff/rate_est.limits.toml"
design = "build/change1/design.json"

# release 1.2's routed block with functional change 1, and the patched copy's synthesis
[files]
synth = "build/change1/patched/build/rate_est/1_synth.v"
odb = "build/change1/rate_est/6_final.odb"
gds = "build/change1/rate_est/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after global placement and the chains are stitched on the clock tree, so the RTL has the scan ports with outputs tied low"

[power]
workload = "test=workload"

# release 1.2's routed block, which the change keeps but for its own cells, the fillers under them and its
# touched nets; the supply layers above the signal routing stay as they are
[frozen]
start = "build/rate_est/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_cost.result_unused[0]$_DFFE_PP_", "u_cost.result_unused[1]$_DFFE_PP_", "u_cost.result_unused[2]$_DFFE_PP_",
          "u_color.s3_unused$_DFFE_PP_", "u_color.s4_unused$_DFFE_PP_", "u_color.out_cost[0]$_DFFE_PP_"]
reason = "the change adds six registers, the unused-slot flags of the specification's ECO 1 section, each on the clock leaf of its neighbor, so the clock tree gains six sinks"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

[[goal]]
figure = "bench_block_cycles"
min = 568
max = 568
