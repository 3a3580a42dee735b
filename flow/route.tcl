set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set_thread_count $::env(NUM_THREADS)

read_db $build/5_cts.odb

source flow/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# scan_en selects both mux inputs and keeps only its hold check, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set start [clock seconds]

# global route on M2 to M7, with the platform's adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# without -allow_congestion an overflow stops the run here, with its report
global_route -congestion_iterations 100 -congestion_report_file $build/6_congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
set report $build/6_groute.rpt
report_tns -max > $report
report_wns -max >> $report
report_tns -min >> $report
report_wns -min >> $report

# repair at global route, with the routes of changed nets redone incrementally
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10
unset_dont_use {HB*xp67_ASAP7_75t_L}
# hold margin of 10 ps. With 5 ps and no ECO stage, the extracted routed database missed hold by 0.8 ps
# (the estimate on global routes read at least 5.8 ps too kind); with 15 ps, run 21 ended at +6.1 ps on
# the extraction and at sign-off alike, and this stage had added 932 hold buffers. The ECO stage repairs
# what the extraction still shows.
repair_timing -hold -hold_margin 10 -max_buffer_percent 15
set_dont_use {HB*xp67_ASAP7_75t_L}
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_congestion_repair.rpt
puts "repair at global route: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_tns -max >> $report
report_wns -max >> $report
report_tns -min >> $report
report_wns -min >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# the ASAP7 technology LEF holds no antenna rules, so there is nothing to repair and the check only confirms it
check_antennas

# detailed route
detailed_route -output_drc $build/6_route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
write_db $build/6_droute.odb

# every row filled, after routing since the fillers carry only the rails; SLVT cells need fillers of their own implant
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/6_route.odb

# timing on extracted parasitics, for the record; the ECO stage extracts again and repairs what misses
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef -corner slow $build/6_route.spef
read_spef -corner fast $build/6_route.spef
set report $build/6_route.rpt
report_tns -max > $report
report_wns -max >> $report
report_tns -min >> $report
report_wns -min >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
