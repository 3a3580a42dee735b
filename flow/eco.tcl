set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set_thread_count $::env(NUM_THREADS)

# ECO on the routed database: timing and slew on extracted parasitics, repaired in place, and the block
# routed again after any change. With nothing to repair the routed database stands as it is.
read_db $build/6_route.odb

source flow/corners.tcl

set ::clock_tree_built 1
# the route stage's extraction before the SDC, so that the port budgets' reference register is picked nearest
# the mean arrival on the routed wires, as sign-off picks it; with the SDC read first it was picked on wires
# without parasitics, and run 22's ECO saw +2.9 ps of hold where sign-off saw -0.75 ps (rst_n, FF)
# (the extraction drops the router's patches from the database it reads, and a database written after it had
# 20,000 Min_Area and 19,000 via enclosure markers at sign-off, so the route stage's own extraction is read)
set extraction 6_route
read_spef -corner slow $build/$extraction.spef
read_spef -corner fast $build/$extraction.spef
read_sdc constraints/func.sdc

# scan_en selects both mux inputs and keeps only its hold check, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set start [clock seconds]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract {name} {
  set ::extraction $name
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef -corner slow $::build/$name.spef
  read_spef -corner fast $::build/$name.spef
}

proc timing_report {report} {
  report_tns -max > $report
  report_wns -max >> $report
  report_tns -min >> $report
  report_wns -min >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
}

timing_report $build/7_eco_before.rpt
# slacks in the Liberty's time unit, ps
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# port nets and the cells on them stay as routed: the first run of this stage routed the net of the input
# port bv_mask[3] again, and detailed route stopped with a segmentation fault after "checkConnectivity
# break" on that net (the cause inside the router is not known)
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  lappend held $net
  foreach iterm [$net getITerms] {
    lappend held [$iterm getInst]
  }
}
foreach object $held { $object setDoNotTouch 1 }
puts "ECO: [llength $held] port nets and cells on them held as routed"

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# One pass repairs what misses on the current extraction and, after any change, routes the block again.
# Setup keeps 20 ps: on run 22 the reroute after three hold buffers took 16.4 ps from u_regs.reg_rdata[25] and
# 33 ps from reg_rdata[2], whose paths share the 66-load read select net5808, by longer wires to its far loads.
# Hold keeps 5 ps, the sign-off goal of 3.5 ps and 1.5 ps for the reroute's change on short paths. At 2 ps,
# the routed block of the present RTL kept 2.6 ps on a cost table's write data and the stage repaired nothing.
proc eco_pass {pass} {
  set block [ord::get_db_block]
  global_route -start_incremental
  # every instance's master and place, to find what the repair changed
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  repair_design -slew_margin 10 -cap_margin 10
  # The setup repair times on the extraction and only sizes cells. Its buffer removal and rebuffering build
  # buffered nets from global routes, which this session takes from the routed database's wires: on run 22
  # they stopped it with RSZ-0074 on a net whose routes so taken reached 1 of its 4 pins, and, with no
  # global routes, with a segmentation fault. Should sizing stop with an error, the pass goes on with hold
  # and prints the error; the extraction after the route shows what is left.
  if {[catch {repair_timing -setup -setup_margin 20 -sequence "sizeup"} message]} {
    puts "ECO pass $pass: setup repair stopped: $message"
  }
  unset_dont_use {HB*xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  set_dont_use {HB*xp67_ASAP7_75t_L}
  puts "ECO pass $pass repair: [expr {[clock seconds] - $::start}] s"

  # only new and resized cells move in legalization
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # nets on changed or moved cells
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      lassign [$inst getLocation] nx ny
      set moved [expr {$master ne [[$inst getMaster] getName] || $x != $nx || $y != $ny}]
    }
    if {$moved} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  puts "ECO pass $pass: [llength $changed] cells added or resized, [dict size $nets] nets changed"

  # With only the changed nets' wires destroyed, the router took up every net again and ran with 1.5 million
  # violations in its first pass (and once stopped with a segmentation fault). So every signal wire is
  # destroyed and the whole block is routed again on the incremental global routes.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::build/7_eco_congestion_$pass.rpt
  detailed_route -output_drc $::build/7_eco_drc_$pass.rpt -verbose 1
  puts "ECO pass $pass route: [expr {[clock seconds] - $::start}] s"
  return [dict size $nets]
}

# fillers and supplies, and the database written; the held nets and cells are released in what is written only
proc write_final {} {
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  foreach object $::held { $object setDoNotTouch 0 }
  write_db $::build/6_final.odb
  write_def $::build/6_final.def
  foreach object $::held { $object setDoNotTouch 1 }
}

# A pass runs when the extraction misses the margins that the repair keeps. The database is written before
# each extraction, which drops the router's patches from the database it reads: with the first pass's
# extraction ahead of the write, run 22's database had 19,827 Min_Area markers on M2 at sign-off. A second
# pass, on the first pass's own extraction, repairs what its route left below the sign-off goals (setup
# 8.5 ps, hold 3.5 ps) and routes the block again.
if {[sta::worst_slack -max] < 20 || [sta::worst_slack -min] < 5} {
  eco_pass 1
  write_final
  extract 6_final
  puts [format "after ECO pass 1: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  if {[sta::worst_slack -max] < 8.5 || [sta::worst_slack -min] < 3.5} {
    timing_report $build/7_eco_pass1.rpt
    remove_fillers
    eco_pass 2
    write_final
    extract 6_final
  }
} else {
  write_final
  extract 6_final
}

# timing on parasitics extracted from the final wires
set report $build/6_final.rpt
timing_report $report
puts [format "after the ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
source flow/report_clock.tcl
report_clock_tree $build/6_final_clock.rpt
