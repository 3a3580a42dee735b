set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_THREADS)
file mkdir $build/views

read_db $build/6_final.odb

# one corner a session: with both loaded, a fast view takes the slow clock-to-output
set process [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_spef $build/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# the driving cell would be counted into every arc of the view, so the inputs are ideal drivers here
set_drive 0 [all_inputs]
write_timing_model -library_name rate_est_$corner -cell_name rate_est $build/views/rate_est_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/rate_est.lef
  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/views/rate_est.v
  file copy -force $build/6_final.spef $build/views/rate_est.spef
  file copy -force constraints/func.sdc $build/views/rate_est_func.sdc
  file copy -force constraints/shift.sdc $build/views/rate_est_shift.sdc
  file copy -force $build/6_final.gds $build/views/rate_est.gds
}
