proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build build/rate_est
set database [setting SPARE_DB $build/4_place.odb]
set stage [setting SPARE_STAGE placed]
set chains_file [setting SPARE_CHAINS $build/5_scan_chains.rpt]
set report_file [setting SPARE_REPORT $build/spares.rpt]

# violations by kind, the first 20 of each printed
set violations [dict create]
proc violation {kind text} {
  dict incr ::violations $kind
  if {[dict get $::violations $kind] <= 20} {
    puts "FAIL $kind: $text"
  }
}

proc finish {} {
  dict for {kind count} $::violations {
    puts "$kind: $count violations"
  }
  if {[dict size $::violations] > 0} {
    puts "SPARE CHECK FAIL"
    exit 1
  }
  puts "SPARE CHECK PASS"
  exit 0
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

if {$stage ni {placed routed}} {
  violation setup "unknown stage '$stage' (placed or routed)"
  finish
}
if {[catch {read_db $database} message]} {
  violation setup "cannot read $database ($message)"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group members: cell and the tie of its inputs
set members {
  inv_0 {INVx1 low} inv_1 {INVx1 low} nand2_0 {NAND2x1 high} nand2_1 {NAND2x1 high}
  nor2_0 {NOR2x1 low} aoi22_0 {AOI22x1 high} oai22_0 {OAI22x1 low} xor2_0 {XOR2x2 low}
  buf_0 {BUFx4f low} dff_0 {SDFHx1 low} tiehi_0 {TIEHIx1 {}} tielo_0 {TIELOx1 {}}
}

# spares, macros and logic cells
set groups [dict create]
set spares {}
set macros {}
set logic_cells {}
set unplaced 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    if {[string match spare_* $name]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  if {[string match spare_* $name]} {
    lappend spares $inst
    if {[regexp {^spare_g(\d+)_(\w+)$} $name -> group member] && [dict exists $members $member]} {
      dict set groups $group $member $inst
    } else {
      violation name "$name ([$master getName]) is no member of a spare group"
    }
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$master isFiller]
            && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    if {[$inst isPlaced]} {
      lappend logic_cells $inst
    } else {
      incr unplaced
    }
  }
}
if {[llength $spares] == 0} {
  violation setup "no spare_ instance in $database"
  finish
}

# groups complete, masters as listed
set complete {}
set swapped {}
set by_master [dict create]
foreach group [lsort -dictionary [dict keys $groups]] {
  set cells [dict get $groups $group]
  set missing {}
  foreach member [dict keys $members] {
    if {![dict exists $cells $member]} {
      lappend missing $member
    }
  }
  if {[llength $missing]} {
    violation group "spare_g$group lacks [join $missing {, }]"
  } else {
    lappend complete $group
  }
  dict for {member inst} $cells {
    set cell [lindex [dict get $members $member] 0]
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    if {$master eq "${cell}_ASAP7_75t_SL" && ![string match TIE* $cell]} {
      lappend swapped "[$inst getName] ($master)"
    } elseif {$master ne "${cell}_ASAP7_75t_L"} {
      violation master "[$inst getName] is $master, not ${cell}_ASAP7_75t_L"
    }
  }
}
if {[llength $complete] < 64} {
  violation group "[llength $complete] complete groups, at least 64 needed"
}

# tie nets: driven by the group's own tie cell, at most 16 sinks, all in the group
set fanout_max [dict create high 0 low 0]
set loose_ties 0
foreach group [dict keys $groups] {
  foreach side {high low} tie {tiehi_0 tielo_0} pin {H L} {
    set net_name "spare_g${group}_$side"
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      violation tie "$net_name does not exist"
      continue
    }
    set drivers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      set pin_name "$inst_name/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend drivers $pin_name
      } else {
        incr sinks
        if {![string match "spare_g${group}_*" $inst_name]} {
          violation tie "$net_name reaches $pin_name outside its group"
        }
      }
    }
    if {$drivers ne [list "spare_g${group}_$tie/$pin"]} {
      violation tie "$net_name driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], not spare_g${group}_$tie/$pin"
    }
    if {[llength [$net getBTerms]]} {
      violation tie "$net_name reaches a port"
    }
    if {$sinks > 16} {
      violation fanout "$net_name drives $sinks inputs, at most 16"
    }
    dict set fanout_max $side [expr {max([dict get $fanout_max $side], $sinks)}]
    if {![$net isDoNotTouch]} {
      incr loose_ties
      if {$stage eq "routed"} {
        violation dont_touch "$net_name is not dont_touch"
      }
    }
  }
}

# the tree above a spare flop: clock buffers up to the clk port, no clock gate on the way
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  violation setup "no clk port net"
  finish
}
set clock_net [$clock_port getNet]
proc clock_buffers {net} {
  set buffers {}
  while {$net ne $::clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || [llength $buffers] > 100} {
      return [list error "[$net getName] has no driver on the way to clk"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return [list error "[$net getName] is driven by [$inst getName] ($master)"]
    }
    lappend buffers [$inst getName]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list error "[$inst getName] has a floating input"]
    }
  }
  return [list ok $buffers]
}

# pins, status and keep-outs of every spare
set strip_x ""
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set x [[$inst getBBox] xMin]
    set strip_x [expr {$strip_x eq "" ? $x : min($strip_x, $x)}]
  }
}
if {$strip_x eq ""} {
  violation setup "no fakeram7_256x32 bank macro, so no port strip edge"
  finish
}
set halo [expr {round(0.5 * $dbu)}]
set clock_drivers [dict create]
set loose_flops 0
foreach group [dict keys $groups] {
  dict for {member inst} [dict get $groups $group] {
    set name [$inst getName]
    set side [lindex [dict get $members $member] 1]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        set supply [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
          violation supply "$name/$pin not on $supply"
        }
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$side eq ""} {
        continue
      } elseif {[$mterm getIoType] ne "INPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          violation output "$name/$pin drives $net_name"
          if {$member eq "dff_0" && $stage eq "routed"} {
            violation chain "$name/$pin drives $net_name"
          }
        }
      } elseif {$member eq "dff_0" && $pin eq "CLK"} {
        if {$stage eq "placed"} {
          if {$net ne $clock_net} {
            violation clock "$name/CLK on $net_name, not the clk port net"
          }
        } elseif {$net eq "NULL"} {
          violation clock "$name/CLK has no net"
        } else {
          lassign [clock_buffers $net] result detail
          if {$result ne "ok"} {
            violation clock "$name/CLK not on the ungated tree: $detail"
          } elseif {[llength $detail] == 0} {
            violation clock "$name/CLK on the clk port net, not on a clock buffer"
          } else {
            dict incr clock_drivers [lindex $detail 0]
          }
        }
      } elseif {$net_name ne "spare_g${group}_$side"} {
        violation tie "$name/$pin on $net_name, not spare_g${group}_$side"
        if {$member eq "dff_0" && $pin eq "SI" && $stage eq "routed"} {
          violation chain "$name/SI on $net_name"
        }
      }
    }
  }
}
foreach inst $spares {
  set name [$inst getName]
  # odb calls the DEF status FIXED by the name FIRM
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    violation status "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    if {[string match *_dff_0 $name] && $stage eq "placed"} {
      incr loose_flops
    } else {
      violation dont_touch "$name is not dont_touch"
    }
  }
  set box [$inst getBBox]
  if {[$box xMin] < $strip_x} {
    violation keepout [format "%s at x %.3f um in the port strip (west of %.3f um)" $name [microns [$box xMin]] [microns $strip_x]]
  }
  foreach macro $macros {
    set edge [$macro getBBox]
    if {[$box xMax] > [$edge xMin] - $halo && [$box xMin] < [$edge xMax] + $halo &&
        [$box yMax] > [$edge yMin] - $halo && [$box yMin] < [$edge yMax] + $halo} {
      violation keepout "$name within 0.5 um of [$macro getName]"
    }
  }
}

# scan chain report: no spare flop listed
set chain_flops ""
if {$stage eq "routed"} {
  if {[catch {open $chains_file} channel]} {
    violation setup "cannot read $chains_file"
  } else {
    set chain_flops 0
    gets $channel
    while {[gets $channel line] >= 0} {
      if {[llength $line] < 4} {
        continue
      }
      incr chain_flops [lindex $line 1]
      foreach flop [lrange $line 2 end] {
        if {[string match spare_* $flop]} {
          violation chain "$flop listed in $chains_file"
        }
      }
    }
    close $channel
  }
}

# complete groups binned by their centroid, each with the outline of its cells
set bin_size 25.0
set reach 25.0
set group_names {}
set group_centres {}
set group_outlines {}
array set bin_groups {}
foreach group $complete {
  set outline {}
  foreach inst [dict values [dict get $groups $group]] {
    set box [$inst getBBox]
    set cell [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {$outline eq ""} {
      set outline $cell
    } else {
      set outline [list [expr {min([lindex $outline 0], [lindex $cell 0])}] [expr {min([lindex $outline 1], [lindex $cell 1])}] \
        [expr {max([lindex $outline 2], [lindex $cell 2])}] [expr {max([lindex $outline 3], [lindex $cell 3])}]]
    }
  }
  lassign $outline x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lappend bin_groups([expr {int(floor($x / $bin_size))}],[expr {int(floor($y / $bin_size))}]) [llength $group_names]
  lappend group_names spare_g$group
  lappend group_centres [list $x $y]
  lappend group_outlines $outline
}
set die [$block getDieArea]
set rings [expr {int(ceil(max([microns [$die dx]], [microns [$die dy]]) / $bin_size)) + 1}]

# a group's distance is that of the nearest point of its outline; an outline lies within a few microns of its
# centroid's bin, so the search stops at the first ring that cannot hold a nearer group
proc nearest_group {x y} {
  global bin_size bin_groups group_outlines rings
  set i [expr {int(floor($x / $bin_size))}]
  set j [expr {int(floor($y / $bin_size))}]
  set best 1e30
  set nearest -1
  for {set ring 0} {$ring <= $rings} {incr ring} {
    if {($ring - 1) * $bin_size - 5.0 >= $best} {
      break
    }
    for {set di -$ring} {$di <= $ring} {incr di} {
      for {set dj -$ring} {$dj <= $ring} {incr dj} {
        if {max(abs($di), abs($dj)) != $ring || ![info exists bin_groups([expr {$i + $di}],[expr {$j + $dj}])]} {
          continue
        }
        foreach index $bin_groups([expr {$i + $di}],[expr {$j + $dj}]) {
          lassign [lindex $group_outlines $index] x0 y0 x1 y1
          set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
          set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
          set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
          if {$distance < $best} {
            set best $distance
            set nearest $index
          }
        }
      }
    }
  }
  return [list $best $nearest]
}

# coverage of every placed logic cell
set farthest {"" 0 0 -1.0 -1}
if {[llength $complete] == 0} {
  violation coverage "no complete group, so no logic cell is covered"
} else {
  foreach inst $logic_cells {
    lassign [centre $inst] x y
    lassign [nearest_group $x $y] distance index
    if {$distance > $reach} {
      violation coverage [format "%s at %.2f %.2f um is %.2f um from the nearest complete group" [$inst getName] $x $y $distance]
    }
    if {$distance > [lindex $farthest 3]} {
      set farthest [list [$inst getName] $x $y $distance $index]
    }
  }
}

# figures
set figures {}
lappend figures "database $database, stage $stage"
lappend figures "groups [dict size $groups], complete [llength $complete], spare cells [llength $spares]"
dict for {master count} [lsort -stride 2 $by_master] {
  lappend figures [format "  %-22s %5d" $master $count]
}
lappend figures "SLVT swaps [llength $swapped]"
foreach name [lrange $swapped 0 19] {
  lappend figures "  $name"
}
lappend figures "tie fan-out max: high [dict get $fanout_max high], low [dict get $fanout_max low] (limit 16)"
lappend figures "tie nets not dont_touch $loose_ties, spare flops not dont_touch $loose_flops"
lappend figures "logic cells [llength $logic_cells], unplaced $unplaced"
lassign $farthest name x y distance index
if {$index >= 0} {
  lappend figures [format "farthest logic cell %s at %.2f %.2f um, %.2f um from %s (limit %.0f um)" \
    $name $x $y $distance [lindex $group_names $index] $reach]
}
lappend figures [format "port strip west of %.3f um" [microns $strip_x]]
if {$stage eq "routed"} {
  lappend figures "scan flops $scan_flops, on chains by $chains_file [expr {$chain_flops eq "" ? "unknown" : $chain_flops}], spare flops $spare_flops"
  lappend figures "spare flop clock drivers [dict size $clock_drivers]"
  dict for {driver count} [lsort -stride 2 $clock_drivers] {
    lappend figures "  $driver $count"
  }
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $figures "\n"]
close $channel
puts [join $figures "\n"]

finish
