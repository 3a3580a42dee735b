set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set_thread_count $::env(NUM_THREADS)

read_db $build/4_place.odb

source flow/corners.tcl

read_sdc constraints/func.sdc

# the flow lets scan_en select both mux inputs, so that hold repair also sees the shift paths into SI;
# the enable keeps only its hold check, since shift mode times it at 100 MHz
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set start [clock seconds]

# SRAM clock pins leave the net before the tree, so that the builder puts them on no macro tree of their own
set block [ord::get_db_block]
set register_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    dict lappend register_nets [$net getName] $inst
  }
}
# an index SRAM's clock comes through a clock gate of its own, whose clock pin leaves the net instead
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set gate ""
    if {[llength [[$iterm getNet] getITerms]] == 2} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
    }
    if {$gate ne ""} {
      set iterm [$gate findITerm CLK]
    }
    lappend sram_clocks [list $inst [[$iterm getNet] getName] $gate]
    $iterm disconnect
  }
}

# tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
puts "clock tree: [expr {[clock seconds] - $start}] s"

# spare flops are held from here on, once the tree has taken them as sinks
foreach inst [$block getInsts] {
  if {[string match spare_g*_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# chains are stitched on the built tree, which they follow leaf by leaf
source flow/scan_stitch.tcl

# chain wires and the scan_out buffers after stitching
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
puts "scan repair: [expr {[clock seconds] - $start}] s"

# each SRAM gets a leaf buffer of its own: a copy of the buffer that drives the nearest register of its
# own clock (a bank register beside it), placed at the SRAM's clock pin. It is fed from the net two levels
# above that leaf's parent, never above a clock gate, so the SRAM is clocked two tree levels ahead of its bank
# registers. An SRAM's own clock gate goes between that net and the buffer, one level higher still, since an
# ICGx1 cannot drive the macro's clock pin at the slew limit. Fed from the leaf's parent, the SRAMs were
# clocked about 39 ps after
# the registers that launch into them, which with the macros' 50 ps hold time took 529 hold buffers, while
# their inputs had over 300 ps of setup slack and their outputs gain from the earlier clock.
set sram_index 0
set sram_taps [dict create]
foreach entry $sram_clocks {
  lassign $entry sram name gate
  set pin [[$sram findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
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
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    error "cts: the leaf of [$best getName] is not driven by a clock buffer"
  }
  set parent [[$leaf_driver findITerm A] getNet]
  for {set level 0} {$level < ($gate eq "" ? 2 : 3)} {incr level} {
    set parent_driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent_driver [$iterm getInst]
      }
    }
    if {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]} {
      break
    }
    set parent [[$parent_driver findITerm A] getNet]
  }
  # the SRAMs of one tap share a buffer of their own there, fed from the net one level above the tap, so that
  # their wires to the bank row load neither the tap nor the registers below it
  if {![dict exists $sram_taps [$parent getName]]} {
    set tap_driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap_driver [$iterm getInst]
      }
    }
    if {$tap_driver eq "" || ![string match BUF* [[$tap_driver getMaster] getName]]} {
      error "cts: the tap [$parent getName] of [$sram getName] is not driven by a clock buffer"
    }
    set tap_index [dict size $sram_taps]
    set tap_buffer [odb::dbInst_create $block [$tap_driver getMaster] "clkbuf_sram_tap_$tap_index"]
    set tap_net [odb::dbNet_create $block "clknet_sram_tap_$tap_index"]
    $tap_net setSigType CLOCK
    [$tap_buffer findITerm A] connect [[$tap_driver findITerm A] getNet]
    [$tap_buffer findITerm Y] connect $tap_net
    lassign [$tap_driver getLocation] tx ty
    $tap_buffer setLocation $tx [expr {$ty + [[$tap_driver getMaster] getHeight]}]
    $tap_buffer setPlacementStatus PLACED
    puts "[$tap_buffer getName] beside [$tap_driver getName], fed from [[[$tap_driver findITerm A] getNet] getName]"
    dict set sram_taps [$parent getName] $tap_net
  }
  set parent [dict get $sram_taps [$parent getName]]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_sram_$sram_index"]
  set net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$gate eq ""} {
    [$buffer findITerm A] connect $parent
  } else {
    set gated [[$sram findITerm clk] getNet]
    $gated setSigType CLOCK
    [$sram findITerm clk] disconnect
    [$buffer findITerm A] connect $gated
    [$gate findITerm CLK] connect $parent
  }
  [$sram findITerm clk] connect $net
  # one micron outside the macro's pin edge, which faces west or east as the macro is mirrored;
  # the detailed placer legalizes it
  set core [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set macro_box [$sram getBBox]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set bx [expr {max([$core xMin], [$macro_box xMin] - 2 * $micron)}]
  } else {
    set bx [expr {min([$core xMax] - 2 * $micron, [$macro_box xMax] + $micron)}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  if {$gate ne ""} {
    $gate setLocation $bx [expr {$y + [[$buffer getMaster] getHeight]}]
  }
  puts "[$sram getName] clock from [$buffer getName] on [$parent getName], beside the leaf of [$best getName]"
  incr sram_index
}

# mean clock arrival at the slow corner of the registers behind each gate and of the ungated ones (clk_regs),
# on the placement's wire estimate. In run 21, whose SRAM clocks hung on the upper nets of clk_regs and of the
# cost unit's tree with their wires, the registers of clk_regs (the port strip, the bank registers) were
# clocked 41 ps (SS) later than without them, and 27 to 40 ps (FF) after those behind the gates on the routed
# extraction too: the port registers sat late against the mean arrival that the port budgets count from, and
# the hold repair took the register and port paths between the subtrees.
proc tree_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
      lappend registers $inst
    } elseif {[string match BUF* $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend registers {*}[tree_registers $below]
      }
    }
  }
  return $registers
}
proc mean_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set registers [tree_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] > 0} {
      puts [format "%s: %d registers, mean clock arrival %.1f ps (SS)" [$inst getName] [llength $registers] \
        [mean_arrival $registers]]
      foreach register $registers {
        dict set gated $register 1
      }
    }
  }
}
set ungated {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $gated $inst] && ![string match spare_* [$inst getName]]} {
    lappend ungated $inst
  }
}
puts [format "ungated: %d registers, mean clock arrival %.1f ps (SS)" [llength $ungated] [mean_arrival $ungated]]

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

puts "cts: [expr {[clock seconds] - $start}] s"

# legalization and mirroring run in a fresh session, as after placement, since optimize_mirroring in
# this one mirrored one cell differently in two builds of identical placement
write_db $build/5_cts_repaired.odb
