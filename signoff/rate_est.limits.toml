kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west edge, abutting mode decision
[[timing.port]]
name = ["map_*", "pal_*", "bv_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# reset, scan and clock in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# signals up to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# memory power at full rate
[power]
macro_mw = { fakeram7_256x32 = 2.5, fakeram7_128x64 = 1.5 }

# sustained cycles per 64x64 block
[[goal]]
figure = "bench_block_cycles"
max = 575

# outline frozen at RTL freeze: die 150.174 x 225.261 um
[[goal]]
figure = "die_area_um2"
min = 33828
max = 33829
