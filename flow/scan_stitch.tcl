set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set columns_per_band 8

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}

# clock drivers from each flop's leaf up to the root, root first
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "scan_stitch: [$driver getName] ($master) drives the clock of [$inst getName]"
    }
  }
  if {[llength $path] == 0} {
    error "scan_stitch: no clock tree above [$inst getName]"
  }
  return $path
}

proc compare_keys {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} {
      return -1
    }
    if {$y eq ""} {
      return 1
    }
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return 0
}

# chains: equal bands by x from west to east. Each band is taken in a serpentine of columns from its north
# end, then reordered as a walk of the clock tree, so that consecutive flops share a leaf wherever they can;
# a hop between leaves holds only through the common part of their clock paths, and needs hold buffers.
# Each branch is entered at its first flop in the serpentine.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set size [llength $band]
  set order {}
  for {set column 0} {$column < $columns_per_band} {incr column} {
    set members [lrange $band [expr {$column * $size / $columns_per_band}] [expr {($column + 1) * $size / $columns_per_band - 1}]]
    if {$column % 2 == 0} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -index 2 $members]
    }
    foreach entry $members {
      lappend order [lindex $entry 0]
    }
  }

  set first [dict create]
  set paths {}
  set position 0
  foreach inst $order {
    set path [clock_path $inst]
    lappend paths $path
    foreach node $path {
      if {![dict exists $first $node]} {
        dict set first $node $position
      }
    }
    incr position
  }
  set keyed {}
  set position 0
  foreach inst $order path $paths {
    set key [lmap node $path {dict get $first $node}]
    lappend key $position
    lappend keyed [list $key $inst]
    incr position
  }
  set order [lmap entry [lsort -command compare_keys $keyed] {lindex $entry 1}]

  # the chain ends at its north-most flop, beside scan_out, since scan_out is timed from it in func too; the
  # reset tree's registers never end a chain, so that no reset register also drives scan_out
  set end -1
  set north ""
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {[string match u_reset.* [$inst getName]]} {
      continue
    }
    set y [lindex [$inst getLocation] 1]
    if {$north eq "" || $y > $north} {
      set north $y
      set end $index
    }
  }
  set tail [lindex $order $end]
  set order [lreplace $order $end $end]
  lappend order $tail
  lappend chains $order
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# tie cells that only a scan pin or a scan output buffer loads
proc drop_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set ties {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# a buffer beside the input port, inside the core, drives the chain; the detailed placer legalizes it later
proc port_buffer {port_net name} {
  set bterm [lindex [$port_net getBTerms] 0]
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${name}_out"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# stitch
set report [open build/rate_est/5_scan_chains.rpt w]
puts $report "chain flops first last"
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set port_net [$block findNet "scan_in\[$chain\]"]
  if {$port_net eq "NULL"} {
    error "scan_stitch: no net on scan_in\[$chain\]"
  }
  set previous [port_buffer $port_net "scan_in_buffer_$chain"]
  foreach inst $order {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] $net
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }

  # scan_out keeps its port buffer, whose input loses the tie cell
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set net [$input getNet]
    $input disconnect
    drop_tie $net
    $input connect $previous
  } elseif {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    odb::dbNet_destroy $port_net
    $bterm connect $previous
  } else {
    error "scan_stitch: scan_out\[$chain\] is driven by neither a buffer nor a tie cell"
  }
  puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

foreach name [dict keys $old_nets] {
  drop_tie [$block findNet $name]
}

set sizes {}
foreach order $chains {
  lappend sizes [llength $order]
}
puts "scan_stitch: $flop_count flops in $chain_count chains of [join $sizes { }]"
