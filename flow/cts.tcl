set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set_thread_count $::env(NUM_THREADS)

read_db $build/4_place.odb

# slow corner for setup, fast corner for hold, LVT and SLVT in both
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
}
source $platform/setRC.tcl

# the platform's clock wire estimate is a generic one, and the tree is routed on M5
set_wire_rc -clock -layer M5

source flow/scan_stitch.tcl

read_sdc constraints/func.sdc

# the flow lets scan_en select both mux inputs, so that hold repair also sees the shift paths into SI;
# the enable keeps only its hold check, since shift mode times it at 100 MHz
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set start [clock seconds]

# chain wires and the scan_out buffers after stitching
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
puts "scan repair: [expr {[clock seconds] - $start}] s"

# SRAM clock pins leave the net before the tree, so that the builder puts them on no macro tree of their own
set block [ord::get_db_block]
set register_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    dict lappend register_nets [$net getName] $inst
  }
}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
puts "clock tree: [expr {[clock seconds] - $start}] s"

# each SRAM hangs on the leaf net of the nearest register of its own clock, the bank registers beside it
foreach entry $sram_clocks {
  lassign $entry sram name
  lassign [$sram getLocation] x y
  set best ""
  foreach flop [dict get $register_nets $name] {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$sram findITerm clk] connect $leaf
  puts "[$sram getName] clock on [$leaf getName], from [$best getName]"
}

# port budgets now follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew

# setup at the slow corner, then hold at both; SLVT is free for repair
repair_timing -setup -setup_margin 10 -repair_tns 100
puts "setup repair: [expr {[clock seconds] - $start}] s"

# the HB delay cells are freed for hold, since a chain of buffers at every SRAM pin would fill the bank channels
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 15
set_dont_use {HB*xp67_ASAP7_75t_L}
puts "hold repair: [expr {[clock seconds] - $start}] s"

detailed_placement
optimize_mirroring
check_placement -verbose
puts "cts: [expr {[clock seconds] - $start}] s"

write_db $build/5_cts.odb

source flow/report_clock.tcl
report_clock_tree $build/5_cts_clock.rpt

# timing
estimate_parasitics -placement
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
