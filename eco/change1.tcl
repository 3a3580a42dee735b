set platform $::env(FLOW_HOME)/platforms/asap7
set change build/change1
set out $change/rate_est
file mkdir $out
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]

proc fail {message} {
  puts stderr "change1: $message"
  exit 1
}

# release 1.2's routed database and the edit list drawn from its netlist
read_db build/rate_est/6_final.odb
source $change/plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# netlist edits
set added {}
set beside [dict create]
set touched [dict create]
foreach step $plan {
  lassign $step kind name
  switch $kind {
    net {
      if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    cell {
      lassign $step kind name master_name pins near
      if {[$block findInst $name] ne "NULL"} {
        fail "instance $name exists already"
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        fail "no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [find_iterm $inst $pin] connect $net
        dict set touched $net_name $net
      }
      lappend added $inst
      if {$near ne ""} {
        dict set beside $inst [find_inst $near]
      }
    }
    move {
      lassign $step kind from to pins
      set from_net [find_net $from]
      set to_net [find_net $to]
      foreach {inst_name pin} $pins {
        set iterm [find_iterm [find_inst $inst_name] $pin]
        if {[$iterm getNet] ne $from_net} {
          fail "$inst_name/$pin is not on $from"
        }
        $iterm disconnect
        $iterm connect $to_net
      }
      dict set touched $from $from_net
      dict set touched $to $to_net
    }
    default {
      fail "unknown step $kind"
    }
  }
}
puts "change1: [llength $added] cells added, [dict size $touched] nets touched"

# free sites: the fillers of each row, by position
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
foreach y [dict keys $fillers] {
  dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]]
}
set row_orient [dict create]
set row_height 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
  set row_height [[$row getSite] getHeight]
}

# centre of the placed loads of the cell's output, or, without any, of the placed pins on all its nets;
# wide nets (clock, enables) count only when the cell has no other
proc centre {inst nets} {
  foreach limit {16 100000} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
      if {[llength [$net getITerms]] > $limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$other_inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  return {}
}

proc target {inst outputs_only} {
  if {[dict exists $::beside $inst]} {
    set box [[dict get $::beside $inst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set outputs {}
  set all {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend all $net
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    }
  }
  set place [centre $inst $outputs]
  if {$place eq {} && !$outputs_only} {
    set place [centre $inst $all]
  }
  return $place
}

# a span of whole fillers exactly as wide as the cell, nearest the target, so that no filler is cut
proc place_on_fillers {inst target} {
  lassign $target target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e18
  foreach y [dict keys $::fillers] {
    set distance_y [expr {abs($y + $::row_height / 2 - $target_y)}]
    if {$distance_y > 30 * $::row_height || $distance_y >= $best_cost} {
      continue
    }
    set row [dict get $::fillers $y]
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] x
      set cost [expr {$distance_y + abs($x + $width / 2 - $target_x)}]
      if {$cost >= $best_cost} {
        continue
      }
      set end $x
      set last $first
      while {$last < $count && $end < $x + $width} {
        lassign [lindex $row $last] filler_x filler_width
        if {$filler_x != $end} {
          break
        }
        set end [expr {$end + $filler_width}]
        incr last
      }
      if {$end == $x + $width} {
        set best [list $y $first $last]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    fail "no free span for [$inst getName]"
  }
  lassign $best y first last
  set row [dict get $::fillers $y]
  set x [lindex $row $first 0]
  foreach filler [lrange $row $first [expr {$last - 1}]] {
    set filler_inst [lindex $filler 2]
    lappend ::removed [$filler_inst getName]
    odb::dbInst_destroy $filler_inst
  }
  dict set ::fillers $y [lreplace $row $first [expr {$last - 1}]]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# cells beside the placed loads of their output first; when none has any, the first cell that has a placed
# neighbor on any net, so that a driver of new cells goes beside them
set removed {}
set waiting $added
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set place [target $inst 1]
    if {$place eq {}} {
      lappend next $inst
    } else {
      place_on_fillers $inst $place
    }
  }
  if {[llength $next] == [llength $waiting]} {
    set next {}
    set placed 0
    foreach inst $waiting {
      set place [target $inst 0]
      if {!$placed && $place ne {}} {
        place_on_fillers $inst $place
        set placed 1
      } else {
        lappend next $inst
      }
    }
    if {!$placed} {
      fail "[llength $next] cells have no placed neighbor"
    }
  }
  set waiting $next
}
global_connect
puts "change1: placed in [expr {[clock seconds] - $start}] s, [llength $removed] fillers removed"
set channel [open $change/fillers_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# the touched nets routed again, on incremental global routes
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/change1_congestion.rpt
detailed_route -output_drc $out/change1_drc.rpt -verbose 1
puts "change1: routed in [expr {[clock seconds] - $start}] s"

# the database is written ahead of the extraction, which drops the router's patches from the database it reads
check_placement -verbose
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/6_final.v

# stream, as the flow's final stage does
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram7_128x64.lef]
set cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -r flow/stream_gds.py -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join $lefs ,] \
  -rd def=$out/6_final.def -rd cells=[join $cells ,] -rd top=rate_est -rd empty=fakeram7_.* \
  -rd out=$out/6_final.gds >@ stdout 2>@ stderr

# timing on the extracted wires, in both modes' functional SDC as the flow times it
source flow/corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set report $out/6_final.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set new_pins [get_pins -filter "direction == input" change1_*/*]
report_checks -path_delay max -through $new_pins -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -through $new_pins -group_path_count 10 -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts [format "change1: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# layout picture without the fillers; the database is not written again
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $out/6_final.png
