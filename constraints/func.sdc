# units: ps and fF, as in the ASAP7 Liberty

# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in functional mode, so its fan-out to every scan flop and clock gate is timed only in shift
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set west_inputs [get_ports -filter "direction == input" {map_* pal_* bv_* res_*}]
set west_outputs [get_ports -filter "direction == output" {map_* pal_* bv_* res_*}]
set north_inputs [get_ports {rst_n reg_req reg_write reg_addr* reg_wdata* scan_en scan_in*}]
set north_outputs [get_ports {reg_ack reg_rdata* scan_out*}]
set_load 3 $west_outputs
set_load 5 $north_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so they carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge, abutting mode decision
set_input_delay {*}$outside -max 350 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# register port, reset and scan, from the control hub
set_input_delay {*}$outside -max 490 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 490 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
