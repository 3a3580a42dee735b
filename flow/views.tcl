set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
# late: the kit's libraries; early: their run-time copies at the low end of the pin capacitance ranges
# (flow/early_libs.py), whose model flow/merge_early_view.py turns into the early view
set delay [expr {[info exists ::env(VIEW_DELAY)] ? $::env(VIEW_DELAY) : "late"}]
set_thread_count $::env(NUM_THREADS)
file mkdir $build/views

read_db $build/6_final.odb

# one corner a session: with both loaded, a fast view takes the slow clock-to-output
set process [dict get {slow SS fast FF} $corner]
define_corners $corner
set cells [expr {$delay eq "early" ? "$build/early_libs/$process" : "$platform/lib/NLDM"}]
set suffix [expr {$delay eq "early" ? "" : ".gz"}]
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120] {
    read_liberty $cells/asap7sc7p5t_$name.lib$suffix
  }
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_spef $build/6_final.spef
set name [expr {$mode eq "func" ? "rate_est_$corner" : "rate_est_${mode}_$corner"}]

# constraints view: the mode's SDC read in full, as sign-off reads it, then written again with each port budget
# moved from the register that at_mean_arrival picks to the clk port, so that the view needs no sign-off procedure
if {[info exists ::env(VIEW_OUTPUT)] && $::env(VIEW_OUTPUT) eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set reference [lindex [at_mean_arrival clk] 3]
  if {$reference eq ""} {
    error "at_mean_arrival found no register on the clock tree of clk"
  }
  set late [get_property $reference arrival_max_rise]
  set early [get_property $reference arrival_min_rise]
  puts "reference [get_full_name $reference]: $late ps late, $early ps early"

  set channel [open constraints/$mode.sdc]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set text {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) (\S+)$} $line -> direction side budget ports]} {
      # OpenSTA counts a -max delay from the reference pin's late arrival and a -min delay from its early one
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
      lappend text [format "set_%s_delay -clock clk -%s %.3f %s" $direction $side $delay $ports]
    } elseif {[regexp {^source } $line]} {
      lappend text "# the budgets count from the clk port, with the clock's arrival at the register nearest the mean arrival"
      lappend text [format "# (%.3f ps late and %.3f ps early at %s, with the derates above) folded in, so that the netlist with its SPEF" $late $early $process]
      lappend text "# and the Liberty view of this corner take the same numbers without naming a pin inside the block"
      lappend text "set_propagated_clock \[get_clocks clk\]"
    } elseif {[regexp {^set outside } $line]} {
      continue
    } elseif {[regexp {outside|mean_arrival|mean_clock_arrival|source|/opt/} $line]} {
      error "constraints/$mode.sdc line not resolved: $line"
    } else {
      lappend text $line
    }
  }
  set channel [open $build/views/$name.sdc w]
  puts $channel [join $text "\n"]
  close $channel
  exit
}

# write_timing_model counts the SDC's driving cell into every arc and adds the SDC's load to every index
# of the output tables, and a later set_drive leaves the driving cell in place, so both commands are skipped:
# the inputs are ideal drivers and the outputs carry only the load of the table
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

if {$delay eq "early"} {
  file mkdir $build/views_lowcap
  write_timing_model -library_name ${name}_lowcap -cell_name rate_est $build/views_lowcap/$name.lib
  exit
}
write_timing_model -library_name $name -cell_name rate_est $build/views/$name.lib

if {$corner eq "slow" && $mode eq "func"} {
  # the occupied layers are blocked over the bounding box of the block's shapes, which stops 0.3 um short
  # of the south edge and 1.1 um short of the east edge, so an M1 obstruction over the die widens it to the outline
  set block [ord::get_db_block]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M1] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $build/views/rate_est.lef

  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/views/rate_est.v
  file copy -force $build/6_final.spef $build/views/rate_est.spef
  file copy -force $build/6_final.gds $build/views/rate_est.gds
}
