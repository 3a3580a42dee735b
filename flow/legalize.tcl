set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set_thread_count $::env(NUM_THREADS)

read_db $build/4_place_global.odb

foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
source $platform/setRC.tcl
read_sdc constraints/func.sdc

set start [clock seconds]

# legalize, then the spare groups on fixed sites among the legal cells, which are legalized again around them
detailed_placement
source flow/spares.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
puts "placement: [expr {[clock seconds] - $start}] s"

# every supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_place.odb

# timing at the slow corner
estimate_parasitics -placement
set report $build/3_place.rpt
check_setup -verbose > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 >> $report
tee -file $report -append -quiet {report_design_area}

# layout picture, drawn offscreen since there is no display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/4_place.png
