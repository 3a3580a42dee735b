set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est

read_db $build/6_final.odb

# netlist without the physical-only cells
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/6_final.v

# stream, with the kit's cell layouts placed as instances and the fakeram macros as empty cells
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram7_128x64.lef]
set cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -r flow/stream_gds.py -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join $lefs ,] \
  -rd def=$build/6_final.def -rd cells=[join $cells ,] -rd top=rate_est -rd empty=fakeram7_.* \
  -rd out=$build/6_final.gds >@ stdout 2>@ stderr

# layout picture, without the fillers, which would hide the cells; the database is not written again
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/6_final.png
exec convert $build/6_final.png -resize 600x -colors 48 runs/rate_est_routed.png
