include = "signoff/rate_est.limits.toml"
design = "design.json"

# the database judged; -D database=6_route judges the routed one ahead of the ECO
[vars]
database = "6_final"

[files]
synth = "build/rate_est/1_synth.v"
odb = "build/rate_est/$database.odb"
gds = "build/rate_est/6_final.gds"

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

# recovery targets of release 1.2, against release 1.1's 80,430 cells, 128.37 mW and 2.669% drop on VDD
[[goal]]
figure = "synth_cells"
max = 72000

[[goal]]
figure = "power_mw"
max = 123

[[goal]]
figure = "ir_drop_pct"
max = 2.669

# main keeps the margins of release 1.3 (+10.485 ps setup, +5.47 ps hold) within 2 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0085

[[goal]]
figure = "hold_slack_ns"
min = 0.0035

[[fault]]
patch = "tests/faults/bank_late_request.patch"
command = "bash sim/run_bank_latency.sh"
says = "BANK LATENCY FAIL"

[[fault]]
patch = "tests/faults/skid_ready_no_reset.patch"
command = "bash sim/run_reset_x.sh"
says = "RESET X FAIL"

# the walk gate check binds a probe inside the design, which the main bench must not do
[[extra_bench]]
top = "rate_est_tb"
files = ["tb/rate_est_tb.sv", "tb/gate_probe.sv"]
defines = ["WALK_GATE_PROBE"]
plusargs = ["+test=mixed", "+test=reset"]

# the holding set gate check binds a probe to the clock gate cells, which the main bench must not do
[[extra_bench]]
top = "rate_est_tb"
files = ["tb/rate_est_tb.sv", "tb/set_gate_probe.sv"]
plusargs = ["+test=workload", "+test=mixed", "+test=backpressure", "+test=reset"]
