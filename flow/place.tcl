set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set_thread_count $::env(NUM_THREADS)

read_db $build/3_pdn.odb

# slow corner views, LVT and SLVT
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
source $platform/setRC.tcl

# scan flops go in before placement, so that the placer sees their size and repair_design buffers scan_en
source flow/scan_replace.tcl

read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# SLVT is kept for timing repair after the clock tree, within its 35% share
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* *_ASAP7_75t_SL}

# CI places without the timing-driven mode, which takes 20 of the stage's 22 minutes and decides
# nothing that CI judges
set timing_driven -timing_driven
if {[info exists ::env(CI_PLACEMENT)] && $::env(CI_PLACEMENT) ne ""} {
  set timing_driven {}
}

# global placement
set start [clock seconds]
global_placement {*}$timing_driven -routability_driven -density 0.62
puts "global placement: [expr {[clock seconds] - $start}] s"

# a buffer beside every data input, so that a port meets one known load; clk, and scan_en under case
# analysis, are skipped by buffer_ports (scan_en gets its tree from repair_design, scan_in its buffers at stitching)
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# electrical repair
estimate_parasitics -placement
repair_design
puts "repair_design: [expr {[clock seconds] - $start}] s"

# the strip's density cap guides global placement only, since the detailed placer takes it as a hard blockage
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# legalization and mirroring run in a fresh session: in this one, two builds with equal legalized cells
# once differed in one mirrored cell, while the same input read afresh mirrored alike in every run
write_db $build/4_place_global.odb
