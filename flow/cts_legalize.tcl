set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set_thread_count $::env(NUM_THREADS)

read_db $build/5_cts_repaired.odb

source flow/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_cts.odb

# timing, and the clock tree on the placement's wire estimate
estimate_parasitics -placement
source flow/report_clock.tcl
report_clock_tree $build/5_cts_clock.rpt
set report $build/5_cts.rpt
report_tns -max > $report
report_wns -max >> $report
report_tns -min >> $report
report_wns -min >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
